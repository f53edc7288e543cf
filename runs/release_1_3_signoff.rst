Release 1.3: the functional ECO signed off
==========================================

The run was one ``make signoff`` in a fresh clone at commit fc8f577, with an
empty build folder, and both whole sign-off runs made as release runs:

.. code-block:: text

   git clone <project> repo && ln -s <empty folder> repo/build
   make signoff SIGNOFF_CORES=12 SIGNOFF_RECORD=--release
   make handoff
   make ir-report
   make checks-bad

``make signoff`` started at 11:23:39 and ended at 12:20:04, after 56.4
minutes (3,385 s), with exit status 0. The clone stayed at commit fc8f577
throughout, and nothing in it or in its build folder was touched by hand. The
code of fc8f577 is that of ec25698; the two commits after it change only a
comment of the Makefile and the README. A CI run (``bash .ci/run``, niced,
with an empty HOME) ran in another clone at the same commit from 11:31 to
11:42 and passed. The times are those of this machine: the top's timing
audits took 2,524 s here, against 6,176 s in release 1.2's run.

In this one command make rebuilt release 1.2's lane and top and checked their
final DEFs against ``runs/release_1_2_layouts.sha256``, applied the patches of
``eco/`` to a copy, synthesized it, ran the lane's ECO stage on the routed
lane, merged the ECO's lane into the top's GDS, and signed off the ECO's lane
and then the top with it:

.. code-block:: text

   PASS release layout build/layout/adapt_lane/final.def: 0c08119dade6
   PASS release layout build/layout/adapt_top/final.def: 6093f7726bd0

The ECO's final lane DEF (sha256 a4504392e445...) is the same, byte for byte,
as the development build's that ``runs/release_1_3_eco.rst`` describes.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - synthesis of release 1.2's levels and of the patched copy, release
       1.2's lane to GDS and views, the lane's ECO to GDS
     - 3.4 min (11:23:39 to 11:27:05)
   * - release 1.2's top to its final DEF, and its GDS with the ECO's lane
     - 11:27 to 11:30:27
   * - the ECO lane's release run, twelve cores
     - 7.3 min (11:30:28 to 11:37:44)
   * - the top's release run, twelve cores
     - 42.1 min (11:37:47 to 12:19:53; the timing audits ended after 2,524 s)
   * - the project's checks beside it, three threads, the hand-off views first
     - 25.4 min (11:37:47 to 12:03:09)
   * - ``make ir-clock``
     - 11 s (to 12:20:04)
   * - ``make handoff``; ``make ir-report``; ``make checks-bad``
     - 0 s (the views were already written); 9 s; 3.9 min (12:20:13 to
       12:24:05), exit status 0

The lane's release run waits for the top's GDS, because the lane's sign-off
target also builds the merged top. That costs about three minutes and nothing
else.

**Start mark.** The checks beside the top's run wait for an extraction log
newer than a start mark (commit db558ca sets the mark before the hand-off
views). This was that order's first run: the mark
(``build/checks/beside.start``) was set at 11:37:47, the top's extraction log
(``build/eco/signoff/adapt_top/parasitics/SS.log``) was written at 11:38:10,
and the checks went on without help.

Lane
----

.. code-block:: text

   PASS  frozen        7 of 7 items passed, 64 s
   PASS  slack        54 of 54 items passed, 69 s
   PASS  equiv         6 of 6 items passed, 88 s
   PASS  lvs           7 of 7 items passed, 101 s
   PASS  bench        14 of 14 items passed, 126 s
   PASS  drc           3 of 3 items passed, 319 s
   PASS  gatesim      22 of 22 items passed, 332 s
   PASS  mutants       2 of 2 items passed, 346 s
   PASS  power         3 of 3 items passed, 399 s
   PASS  ir            2 of 2 items passed, 435 s
   PASS  goals         7 of 7 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS adapt_lane: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The ``frozen`` check compared the ECO's database with release 1.2's routed
lane (``build/layout/adapt_lane/final.def``): ports, clock tree, placement,
pins, pin order and outline kept, with the 902 removed cells named under
``signoff/adapt_lane_eco_removed.toml``. Its figures: 0 cells moved, 0
resized, 902 removed, 1,466 added, 2,751 nets routed again, each within its
goal. ``gatesim`` ran 11 bench runs on each netlist, the zero-error run,
BIST and TAP among them.

Top
---

.. code-block:: text

   PASS  equiv         6 of 6 items passed, 72 s
   PASS  bench        15 of 15 items passed, 165 s
   PASS  slack        72 of 72 items passed, 170 s
   PASS  power         4 of 4 items passed, 274 s
   PASS  lvs           7 of 7 items passed, 305 s
   PASS  gatesim      22 of 22 items passed, 398 s
   PASS  ir            2 of 2 items passed, 404 s
   PASS  drc           3 of 3 items passed, 976 s
   PASS  mutants       2 of 2 items passed, 1011 s
   PASS  clocks       30 of 30 items passed, 2518 s
   PASS  exceptions    3 of 3 items passed, 2518 s
   PASS  constrained  26 of 26 items passed, 2518 s
   PASS  sdc          30 of 30 items passed, 2524 s
   PASS  levels        1 of 1 items passed, 0 s
   PASS  goals         3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS adapt_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The top's ``frozen`` check is not applicable, because its start and final
layout would be the same file. Its layout is shown to be release 1.2's by the
``release layout`` line above, which make requires before the top's run. The
top read the ECO lane's views and GDS, and its drop check read the lanes'
power from the ECO lane's whole run (33.4 mW a lane).

Both release runs compared their figures with ``runs/signoff.csv``: the lane
with the rows of the ECO's development run (commit 86e8590), the top with
release 1.2's rows.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (``runs/release_1_2_signoff.rst``)
     - Release 1.3
   * - lane cells moved, resized, removed, added; nets routed again
     - (start of the ECO)
     - 0, 0, 902, 1,466; 2,751
   * - cells placed, lane; top
     - 23,950; 43,439 plus 8,004 port buffers
     - 24,514; 43,439 plus 8,004 port buffers
   * - lane synthesis cells; lane cell area
     - 17,846; 3,303.0 um2
     - 18,122; 3,357.3 um2
   * - lane setup (SS), hold (FF), sign-off
     - +24.6 ps, +9.4 ps
     - +29.7 ps (``u_error.level[6]`` to ``level[7]``), +9.9 ps
   * - top setup (SS), hold (FF), sign-off on the lanes' views
     - +53.7 ps, +5.1 ps (``shift``)
     - +53.4 ps, +5.1 ps (``shift``, ``axi_wdata[11]``)
   * - flat across the hierarchy: SS setup; SS hold; FF hold
     - +31.1 ps; +21.6 ps; +6.9 ps (``func``, ``mbist``) and +5.1 ps
       (``shift``)
     - +29.7 ps (the lane's level path, in ``u_lane4``); +21.6 ps; +6.9 ps
       and +5.1 ps
   * - drop at the lanes' clock buffers, both levels, 1 (1.25) times virus
       power
     - 1.24% (1.55%), ``u_lane3/clkbuf_leaf_79_core_clk`` VSS, lane 0.45%
       and top 0.79%
     - 1.25% (1.56%), the same buffer, lane 0.45% and top 0.80%
   * - the top's 606 clock cells
     - 0.73% (0.91%)
     - 0.74% (0.92%)
   * - worst lane instance, both levels, 1 (1.25) times
     - 1.24% (1.55%), ``u_lane3`` VSS
     - 1.25% (1.56%), ``u_lane7`` VDD, lane 0.46% and top 0.79%
   * - drop in the lane alone; in the top; power of a lane and of the top
     - 0.46% (VDD), 0.45% (VSS); 0.91%, 0.88%; 32.9 mW, 278.8 mW
     - 0.46%, 0.45%; 0.92%, 0.89%; 33.4 mW, 282.8 mW
   * - skew, lane SS and FF; through the hierarchy SS and FF
     - 24.3 and 16.7 ps; 81.8 and 51.8 ps
     - 23.4 and 16.4 ps; 80.7 and 51.4 ps
   * - SLVT share, lane and top
     - 6.5%, 14.6%
     - 10.1%, 14.6%
   * - views against their levels, most optimistic and most pessimistic
     - lane 1.27 and 0.61 ps, top 0.24 and 1.06 ps
     - lane 1.28 and 0.62 ps, top 0.24 and 1.06 ps
   * - DRC; router violations
     - 0 on 36 of 108 and 180 of 900 windows; 0
     - 0 on 36 of 108 and 180 of 900 windows; 0

The lane's power rose by 0.5 mW (1.5%). Its new cones are larger (1,002
cells from synthesis against 902 removed) and timing repair added 464
buffers, while the clock tree and every other cell stayed as they were. Of the
1,466 cells that the ECO added, 1,105 are SLVT (the 902 it removed held 196),
which raised the lane's SLVT share from 6.5% to 10.1%, within the 35% limit.
The new cones hold the lane's worst setup path, and the repair of their
-459.9 ps at synthesis sizes chose the fast cells. The worst lane instance
moved from ``u_lane3``'s VSS to ``u_lane7``'s VDD by 0.01%, at a register of
bank 3's arbiter, outside the cones.

Project's own checks
--------------------

The checks beside the top's run (``make checks-beside-signoff``) and
``make ir-clock`` after it, on the ECO's layouts (``build/eco/layout``) and
sign-off runs (``build/eco/signoff``). The lines, cut to their figures:

.. code-block:: text

   PASS count adapt_lane: 24,514 instances as placed, 1.02 of the estimate 24,000
   PASS count adapt_top: 43,439 instances as placed, plus 8,004 port buffers, 1.21 of the estimate 36,000
   PASS slvt adapt_lane: 10.1% SLVT of 24,514 cells
   PASS slvt adapt_top: 14.6% SLVT of 51,443 cells
   PASS skew adapt_lane SS: 23.4 ps; FF: 16.4 ps
   PASS skew hierarchy SS: 80.7 ps; FF: 51.4 ps
   PASS flat-timing SS func, mbist: setup WNS 29.7 ps (u_lane4/u_error.level[6] to level[7]), hold WNS 21.6 ps
   PASS flat-timing SS shift: setup WNS 234.0 ps, hold WNS 21.6 ps
   PASS flat-timing FF func, mbist: hold WNS 6.9 ps, u_register_file.table_write_data[55] to table_write_data[54]/SI
   PASS flat-timing FF shift: hold WNS 5.1 ps, axi_wdata[11] to u_register_file.gear_setting[171]/D
   PASS views layout and handoff: adapt_lane SS: most optimistic +1.27 ps, most pessimistic +0.62 ps
   PASS views layout and handoff: adapt_lane FF: most optimistic +1.28 ps, most pessimistic +0.41 ps
   PASS views handoff: adapt_top SS: most optimistic +0.23 ps, most pessimistic +1.06 ps
   PASS views handoff: adapt_top FF: most optimistic +0.24 ps, most pessimistic +0.65 ps
   PASS scan-shift adapt_lane: 4 chains of 919 to 921 flops (build/eco/layout/adapt_lane/final.v)
   PASS scan-shift adapt_top: 38 chains of 919 to 1067 flops (top final, lane final)
   PASS four-state: 112 control bits known in 88 cycles from reset on, on the RTL and on both final netlists
   PASS ir-clock lane buffers at 1x: 1.25% (at most 1.44%); at 1.25x: 1.56% (at most 1.80%),
        u_lane3/clkbuf_leaf_79_core_clk VSS: lane 0.45% + top 0.80%
   PASS ir-clock top buffers (606 clock cells) at 1x: 0.74%; at 1.25x: 0.92%, clock_pair23 VDD
   PASS ir-clock instances at 1x: 1.25% (at most 2.40%); at 1.25x: 1.56% (at most 3%), u_lane7 VDD

No line of the run reads FAIL. ``make checks-bad`` on the release build saw
every check fail its bad input, each with its own verdict line, and exited 0:

.. code-block:: text

   FAIL count adapt_lane: 10 instances as placed (given, lane_small.def)
   FAIL slvt adapt_lane: 40.0% SLVT of 10 cells (given, lane_small.def)
   FAIL skew adapt_lane SS: 246.4 ps worst, at most 80 ps
   FAIL flat-timing SS func: setup WNS -660.6 ps (1 endpoints) from
        u_lane0/u_table.tbl_rdata[0] to u_table_access.read_data[0]
   FAIL ir-clock lane buffers at 1x: 1.56%, at most 1.44%; at 1.25x: 1.94%, at most 1.80%
   FAIL ir-clock top buffers at 1x: 1.50%, at most 1.44%; at 1.25x: 1.87%, at most 1.80%
   FAIL scan-shift adapt_lane: chain 0: no shifted pattern seen (expected after 921)
   FAIL four-state: control outputs unknown in 88 of 88 cycles, on the given files
   FAIL views: adapt_lane FF: most optimistic +229.88 ps at u_lane1/upd_taps[1]
   FAIL release layout build/layout/adapt_lane/final.def: 0c08119dade6, the release has 0c08119eade6

The release-layout check's bad input is ``runs/release_1_2_layouts.sha256``
with one digit changed (``tests/cases/checks/release_layouts_bad.sha256``).

Hand-off
--------

``make handoff`` had written the hand-off views inside the checks' target,
from ``build/eco/layout``, and had nothing left to do. ``make ir-report``
wrote the drop table (``runs/ir_report.rst``) and the drop map
(``runs/top_ir_drop.png``), both copied from this run. The top's picture
(``runs/top_route.png``) is drawn from the top's DEF, which is release 1.2's,
and was not redrawn; the lane's ECO is pictured in ``runs/lane_eco_route.png``.
