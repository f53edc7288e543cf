Top drop at the lanes' clock buffers
====================================

The top's second whole sign-off run passed its own drop check (1.32% on VDD
at ``hold36301`` in the south-east corner, 1.23% on VSS, 274.2 mW with the
lanes), but ``make ir-clock`` failed. Each lane clock buffer sees the lane's
own drop plus the top's drop at its lane instance, and the worst was 1.74% at
virus power (2.18% at 1.25 times, against 2%), at ``u_lane7``, where the lane
gave 0.51% and the top 1.23%. The top's share at the lane pins is 1.1%, and
the grid-only analysis that sized the top grid had read 0.75% there.

.. code-block:: text

   drop/VDD  1.3246 % (at most 1.6), 9.27 mV at hold36301 (175.635, 2.43)
   drop/VSS  1.2286 % (at most 1.6), 8.6 mV at u_lane3 (89.64, 266.733)
   FAIL ir-clock buffers: 1.74% of 0.7 V at virus power (2.18% at 1.25x, at most 2%),
        at u_lane7/clkbuf_leaf_2_core_clk VDD: lane 0.51% + top 1.23%

Diagnosis
---------

Sign-off's top analysis loads each lane with the lane's own sign-off power,
32.29 mW (46 mA a rail), on one node per instance and rail. For ``u_lane7``
that node is at (89.64, 25.197) on VDD, the mean of its pins, and the report
gives one row per lane and rail, so every clock buffer of a lane reads the
same top drop. The node is joined only to the centre of each rectangle of the
lane's M6 supply pins. The abstract draws each of the ten M6 straps as one
rectangle over the whole width and two 0.032 um stubs at its ends, so the lane
takes its current at 30 points a rail, at its two edges and its middle. Sign-off's
``VDD.current.csv`` shows it: of the 47.1 mA through the M6 to M7 vias over
``u_lane7``, 37.5 mA pass in 4 of the 32 M7 columns (x = 7.4, 88.4, 93.8 and
174.7 um), and the other 28 columns carry under 1 mA each. VSS is the same
(36.9 of 47.1 mA).

The vias themselves are complete. Each lane has 320 arrays a rail, one
wherever an M7 strap crosses one of the ten M6 pins, of 4 x 7 cuts at 0.078 um
pitch (4 x 5 for VDD's ten at the east edge, where the strap overhangs the
lane), and no pin is left without them. But the nearest M7 via to the middle point
stood 1.25 um (VDD) and 1.89 um (VSS) along the 0.288 um pin, at 1.32 ohm/um,
which is about 2 mV of the 8.6 mV at ``u_lane7``. The margins' M6 straps stop
2 um short of the lane edges, so the edge points too were reached only through
the lane pin, from the M7 strap about 3 um inside.

The bumps are as specified. The 50 um checkerboard is centred on the die, with
4 columns (x = 14.64 to 164.64 um) and 10 rows (y = 23.4 to 473.4 um), so the
outer rows lie 23.4 um from the south and north edges, and sign-off's 200
points a rail are exactly what ``flow/adapt_top/bumps.py`` writes from the
DEF. A checkerboard leaves each corner far from one rail. The nearest VDD bump
to the south-east corner, where ``u_lane7``'s east edge and ``hold36301`` lie,
is at (164.64, 73.4), 48 um away, and the same holds for VSS in the south-west
corner. Only a denser array would change that.

We brought the grid-only analysis (``flow/adapt_top/ir_grid.tcl``) up to the
placed top and then changed one thing at a time. Its figures follow sign-off's
to within 0.02% once it is run by sign-off's engine with the lane's own
abstract. The layout tool's drop analysis spreads a block's current over all
its vias and reads 0.34% less at the same grid.

.. list-table:: Worst lane node, VDD / VSS, in percent of 0.7 V at virus power
   :header-rows: 1

   * - Grid-only model
     - Lane node
   * - plan die, tiles, whole 16 um pads held at the supply (the sizing run)
     - 0.75 / 0.69
   * - real floorplan (lanes on the south edge, 8.64 um channels)
     - 0.89 / 0.75
   * - points every 4 um along the M9 straps, as sign-off feeds them
     - 0.92 / 0.82
   * - the lane's abstract instead of tiles, layout tool's solver
     - 0.88 / 0.85
   * - the lane's abstract, sign-off's engine
     - 1.22 / 1.21
   * - sign-off, second whole run
     - 1.23 / 1.23

So 0.14% comes from the real floorplan, which puts ``u_lane7`` on the die edge,
0.03% from the point sources, and 0.34% from the way the lane's current is
taken at the edges and the middle of its pins.

Fix
---

The M7 straps over the lanes keep their width and number, but their pitch is
stretched from 5.4 to 5.292 um, so that one pair stands just inside each lane
edge and one over the middle (``flow/adapt_top/pdn.tcl``). That makes 33
pairs over the lanes instead of 32, 330 full via arrays a lane and rail, and one
pair centred in each margin, 21.2% of M7 against 20.6% before. The grid-only
run with the lanes cut into tiles reads the same as before (0.92 / 0.82), so
the change costs nothing where the current really spreads, and only shortens
the path to the points where sign-off takes it.

Other trials, grid-only in sign-off's engine, lane nodes VDD / VSS: M9 straps
of 4.0 um at 10 um, 1.14 / 1.10; M9 of 6.0 um at 14 um, 1.12 / 1.15; M7 at
2.7 um pitch, 1.10 / 1.02, which doubles M7's share. M8 cannot be wider than
2.0 um (PDN-0107). None of these reaches 1.1% alone.

We ran the top again from the grid stage with the new grid in a separate build
(place, clock, route, ECO and finish; 0 router violations, the layout tool's
final report at setup +48.3 ps and hold +5.0 ps), and then ``signoff run
--only ir --out build/signoff-ir-trial`` and ``ir_clock.py`` on it:

.. code-block:: text

   drop/VDD  1.0486 % (at most 1.6), 7.34 mV at hold36244 (175.635, 2.97)
   drop/VSS  1.0744 % (at most 1.6), 7.52 mV at input4232 (1.593, 14.04)
   PASS ir-clock lane buffers (146 in each of 8 lanes) at 1.25x: 1.87% of 0.7 V,
        at most 2%, at u_lane7/clkbuf_leaf_2_core_clk VSS: lane 0.50% + top 0.99%
   PASS ir-clock top buffers (612 clock cells of the top) at 1.25x: 1.02% of 0.7 V,
        at most 2%, at clkbuf_2_1__f_clock_branch_lane2 VDD

.. list-table:: Before and after, at virus power (1.25 times in brackets)
   :header-rows: 1

   * - Figure
     - Second whole run
     - New grid
   * - top, worst drop, VDD
     - 1.32%
     - 1.05%
   * - top, worst drop, VSS
     - 1.23%
     - 1.07%
   * - top at ``u_lane7``, VDD / VSS
     - 1.23% / 1.18%
     - 0.93% / 0.99%
   * - worst lane clock buffer, both levels
     - 1.74% (2.18%)
     - 1.50% (1.87%)
   * - worst top clock cell
     - 0.96% (1.20%)
     - 0.82% (1.02%)
   * - worst lane instance, both levels
     - 1.74% (2.18%)
     - 1.50% (1.87%)

``ir_clock.py`` now also judges the top's own clock cells (trunk, branches,
clock gates and their buffers, every cell that drives a clock net of the top)
on the top's report, and gives each figure at virus power and at 1.25 times.

What was not checked
--------------------

The trial run was a check of the drop only. Timing, DRC, LVS and the rest of
sign-off were not run on the new top, and its setup and hold figures are the
layout tool's. The grid-only analysis still takes the top's own logic from the
plan's estimate (15 mW, most of it in the strip, where the routed top has most
of it in the channels). The lane's 0.51% was not touched, so every lane clock
buffer keeps that share, and the margin above it is 0.13% at 1.25 times.
Current density was not judged.
