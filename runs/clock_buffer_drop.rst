Drop at the clock buffers with margin
=====================================

Release 1.1 met the 2% target at the clock buffers with almost no room. The
worst lane clock buffer read 1.57% of 0.7 V at virus power and 1.96% at 1.25
times (``u_lane7/clkbuf_leaf_21_core_clk``, VSS), the lane's own 0.55% plus
the top's 1.02% at ``u_lane7``. The design now keeps every clock buffer and
clock gate at most 1.44% at virus power (1.8% at 1.25 times), 10% under the
target. The figures below come from sign-off's drop reports of the release
1.1 run (runs/release_1_1_signoff.rst) unless a row names another run.

.. code-block:: text

   NOTE ir-clock lane VSS: 0.55% at clock buffer clkbuf_leaf_21_core_clk, 0.55% worst in the lane
   PASS ir-clock lane buffers (139 in each of 8 lanes) at 1.25x: 1.96% of 0.7 V, at most 2%,
        at u_lane7/clkbuf_leaf_21_core_clk VSS: lane 0.55% + top 1.02%

Lane share
----------

The lane's worst clock buffer is also its worst cell. Every cell above 0.5%
stands in the west column (x under 18 um), among the sample register and the
error unit, and the next region, round the clock pin at x = 77 um, reads
0.46%.

.. list-table:: Worst drop in the lane by region, VDD / VSS, release 1.1
   :header-rows: 1

   * - Region (x in um)
     - Worst cell
     - Drop
   * - 0 to 18, west column
     - ``clkbuf_leaf_9_core_clk``, ``clkbuf_leaf_21_core_clk`` (``BUFx10``)
     - 0.53% / 0.55%
   * - 72 to 81, clock pin
     - ``clkbuf_leaf_70_core_clk`` (``BUFx16f``)
     - 0.43% / 0.46%
   * - 18 to 36, first bank column
     - logic of bank 3
     - 0.38% / 0.40%
   * - everywhere else
     -
     - at most 0.34%

The west column draws 8.4 of the lane's 23.5 mW of cell power (the eight
macros add 9.6 mW) on 10.5% of its area, 3.6 times the lane's mean density.
Between y = 14 and 42 um it draws 5.0 mW: 2.5 mW in the window registers,
1.4 mW in hold buffers, 0.7 mW in other logic and 0.4 mW in nine leaf and
two branch clock buffers. That current reaches M5 through the rail via stacks
of the four strap pairs at x = 0.3, 5.7, 11.1 and 16.5 um. The most loaded
VSS stack there carried 67 uA and the most loaded rail piece 21 uA, where no
stack east of x = 30 um carried more than 47 uA. Most of the excess lies on
the rails between two straps:

.. list-table:: Drop in the west column against the distance to the nearest M5 pair, VSS
   :header-rows: 1

   * - Distance (um)
     - Cells
     - Mean
     - Worst
   * - 0
     - 1,144
     - 0.20%
     - 0.43%
   * - 1.0
     - 1,575
     - 0.25%
     - 0.53%
   * - 2.0 to 2.5
     - 2,095
     - 0.30% to 0.31%
     - 0.55%

Top share
---------

Sign-off's top report gives one node a lane and rail, so every clock buffer
of a lane takes the same top share.

.. list-table:: Top drop at each lane node, VDD / VSS, release 1.1
   :header-rows: 1

   * - Lane
     - Drop
   * - ``u_lane0``
     - 0.84% / 0.79%
   * - ``u_lane1``
     - 0.77% / 0.78%
   * - ``u_lane2``
     - 0.91% / 0.91%
   * - ``u_lane3``
     - 0.76% / 0.84%
   * - ``u_lane4``
     - 0.86% / 0.84%
   * - ``u_lane5``
     - 0.83% / 0.86%
   * - ``u_lane6``
     - 0.80% / 0.73%
   * - ``u_lane7``
     - 0.95% / 1.02%

The south lane reads highest for three reasons.

* The bump array is centred on the die, so its south row (y = 23.4 um) runs
  through ``u_lane7`` and no row lies beyond it. In the checkerboard each
  corner is far from one rail. Sign-off takes a lane's current at the ends
  and the middle of its M6 supply pins, and the nearest VSS bump to the west
  ends of ``u_lane7``'s pins is at (14.64, 73.4) um, 49 um away. For
  ``u_lane6`` the same bump is 16 um away.
* The M9 pitch (6.4 um) did not divide the 50 um bump pitch. Half of the
  bumps landed on three M9 straps of their net and half on two, and the two
  south VSS bumps were one of each (three at x = 64.64 um, two at 164.64 um).
* M9 is the thinnest path from a bump. With 2.0 um straps it covered 31% of
  the layer for each rail.

The top's own cells are not the cause. In ``u_lane7``'s rows they draw
0.74 mW (0.49 mW of port buffers in the west margin, 0.25 mW in the east one),
of which the ECO's delay buffers in the south-east corner draw 0.06 mW, against
the lane's 33.1 mW.

The grid-only analysis (``flow/adapt_top/ir_grid.tcl``, lanes as their
abstract, run in sign-off's engine) read 0.92% (VDD) and 0.98% (VSS) at
``u_lane7`` on the release 1.1 grid, against sign-off's 0.95% and 1.02%, so
it was used to judge the top's grid.

Fix
---

**Lane.** Three more M5 strap pairs over the west column (at 3.0, 8.4 and
13.8 um) halve the strap pitch there (``flow/adapt_lane/pdn.tcl``). The hot
spot's rail via stacks went from 208 to 364, the most loaded VSS stack from
67 to 33 uA and the most loaded rail piece from 21 to 11 uA. The new stacks
take M3 and M4 tracks in the west column only, and global routing showed no
overflow before or after:

.. list-table:: Lane global route, resources and usage
   :header-rows: 1

   * - Layer
     - Release 1.1
     - West column straps
   * - M3
     - 316,601 tracks, 28.2%
     - 315,142 tracks, 28.5%
   * - M4
     - 242,838 tracks, 38.7%
     - 241,767 tracks, 38.9%
   * - M5
     - 279,024 tracks, 23.8%
     - 276,354 tracks, 24.4%
   * - overflow
     - none
     - none
   * - tightest area
     - 132% at (116.3, 36.5) um, bank 2
     - 132% at (116.3, 37.6) um, bank 2

**Top.** The M9 straps are 4.0 um wide at a 10 um pitch (80% of the layer,
against 62%), and each VDD and VSS pair is centred on a bump column
(``flow/adapt_top/pdn.tcl``). Every bump now lands on the same two straps of
its net, one 2.5 um and one 7.5 um from its centre, and sign-off's feed points
follow them (160 a rail, ``flow/adapt_top/bumps.py``). M9 carries only the
supply, so the wider straps cost no signal track, and the spacing stays at
the layer's 1.0 um for wide metal. The grid-only trials, lane nodes at
``u_lane7``:

.. list-table:: Grid-only trials of M9, ``u_lane7`` VDD / VSS at virus power
   :header-rows: 1

   * - M9 width, spacing, pitch (um)
     - Pairs placed
     - Drop
   * - 2.0, 1.0, 6.4 (release 1.1)
     - from a quarter pitch
     - 0.92% / 0.98%
   * - 2.7, 1.0, 7.4
     - from a quarter pitch
     - 0.94% / 0.90%
   * - 3.5, 1.0, 9.0
     - from a quarter pitch
     - 0.85% / 1.06%
   * - 4.0, 1.0, 10.0
     - from a quarter pitch
     - 0.78% / 0.82%
   * - 5.0, 1.0, 12.0
     - from a quarter pitch
     - 0.87% / 0.88%
   * - 2.1, 1.0, 6.25
     - centred on the bumps
     - 0.90% / 0.95%
   * - 3.0, 1.0, 10.0
     - centred on the bumps
     - 0.84% / 0.89%
   * - 4.0, 1.0, 10.0
     - centred on the bumps
     - 0.76% / 0.82%
   * - 5.0, 1.0, 12.5
     - centred on the bumps
     - 1.04% / 1.08%

The scatter of the unaligned rows comes from the number of straps that each
bump lands on. A pitch of 12.5 um puts only one strap of each net well under
a 16 um pad. M8 at a 6.0 um pitch instead of 6.4 gained 0.01% to 0.02% more
and was left out.

Result
------

Both levels were built again from their grid stages in the development build
(commit 45bcc07, the same layouts byte for byte as at d942413), the lane's
whole sign-off run and the top's ``signoff run --only power,ir`` beside it,
then ``ir_clock.py`` on their reports:

.. code-block:: text

   NOTE ir-clock lane VSS: 0.45% at clock buffer clkbuf_leaf_79_core_clk, 0.45% worst in the lane
   PASS ir-clock lane buffers (171 in each of 8 lanes) at 1.25x: 1.55% of 0.7 V, at most 1.80%,
        at u_lane3/clkbuf_leaf_79_core_clk VSS: lane 0.45% + top 0.79%
   PASS ir-clock top buffers (606 clock cells of the top) at 1.25x: 0.91% of 0.7 V, at most 1.80%,
        at clock_pair23 VDD

.. list-table:: Before and after, at virus power (1.25 times in brackets)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Development build
   * - lane, worst drop, VDD / VSS
     - 0.53% / 0.55%
     - 0.46% / 0.45%
   * - lane, west column, VDD / VSS
     - 0.53% / 0.55%
     - 0.27% / 0.27%
   * - top, worst drop, VDD / VSS
     - 1.07% / 1.10%
     - 0.91% / 0.88%
   * - top at ``u_lane7``, VDD / VSS
     - 0.95% / 1.02%
     - 0.78% / 0.79%
   * - top, worst lane node, VDD / VSS
     - 0.95% / 1.02% (``u_lane7``)
     - 0.78% (``u_lane7``) / 0.79% (``u_lane3`` and ``u_lane7``)
   * - worst lane clock buffer, both levels
     - 1.57% (1.96%)
     - 1.24% (1.55%)
   * - worst top clock cell
     - 0.87% (1.09%)
     - 0.73% (0.91%)
   * - power of the top with its lanes
     - 280.2 mW
     - 278.8 mW

The lane's worst cell is now a leaf buffer beside the clock pin, at x = 77.7
um in the top rows (``clkbuf_leaf_79_core_clk``), and the lane nodes of the
top read within 0.1% of each other. The grid-only analysis had read 0.76% and
0.82% at ``u_lane7`` for the new grid, against sign-off's 0.78% and 0.79%.

Skew and timing
---------------

The lane was placed and its tree built again over the new straps. The clock
arrivals at its port registers, from the layout's netlist and SPEF
(``scripts/diag/port_register_skew.tcl``), spread less than before:

.. list-table:: Clock arrival spread at the lane's port registers (ps)
   :header-rows: 1

   * - Registers
     - Release 1.1, SS / FF
     - Development build, SS / FF
   * - 600 behind the sample ports
     - 13.5 / 10.9
     - 12.1 / 5.4
   * - 376 ahead of the update ports
     - 19.3 / 18.5
     - 8.8 / 8.8

Sign-off's slack on the development build: lane setup +24.6 ps (SS) and hold
+9.4 ps (FF); top setup +53.7 ps and hold +5.1 ps. The detailed router had
taken one lane net round a south macro (0.48 ns of slew at SS against
0.32 ns), which the lane's route stage now repairs on the extracted wires,
and a BUFx6f left 0.34 ns on the north band of ``test_mode``, which the
top's ECO now makes a BUFx12f. The skew checks, flat timing and the views
were run on the release build (runs/release_1_2_signoff.rst).

What was not checked
--------------------

The drop figures rest, as before, on the specification's 1.2 mW a macro and
on the macros' typical-only view. Sign-off's top analysis still takes each
lane's current at the ends and the middle of its M6 pins, and the lane's
clock buffers take the top's drop at the lane's one node. Current density
was not judged. A top drop check run beside a lane run that had no power
figure (``--only`` without ``power``) loaded every lane at 0 W and passed at
0.33%, so the figures above come from a run beside the lane's whole run.
