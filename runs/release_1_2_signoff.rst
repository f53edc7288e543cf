Release 1.2: margin on the drop at the clock buffers
====================================================

The run was one ``make signoff`` in a fresh clone at commit 11e9828, with an
empty build folder, and both whole sign-off runs made as release runs:

.. code-block:: text

   git clone <project> repo && ln -s <empty folder> repo/build
   make signoff SIGNOFF_CORES=12 SIGNOFF_RECORD=--release
   make handoff
   make ir-report
   make checks-bad

It started at 02:11 and ended at 04:15, after 124 minutes (7,440 s), with
exit status 0, against 216 minutes for release 1.1. ``make handoff`` and
``make ir-report`` took 16 seconds more. The clone stayed at commit 11e9828 throughout. ``make
signoff`` now runs the top's layout beside the lane's sign-off run and the
project's checks beside the top's (commit 8d9c77e).

**Deviation.** The checks beside the top's run wait for its extraction, and
must not read an earlier run's files, so they wait for an extraction log
newer than a start mark. That mark was set after the hand-off views, which
took two minutes, and the top's extraction had ended 80 s before it. The wait
would have run out after 30 minutes and failed the checks without running
them. At 02:44:40 the extraction log of this same run
(``signoff-full/adapt_top/parasitics/SS.log``, written at 02:33:03) was given
a new date with ``touch``, and the checks went on at once. Nothing else was
touched. Commit db558ca sets the mark before the hand-off views; that order
was not run again.

The lane's and the top's final DEFs are the same, byte for byte, as those of
the development build that runs/clock_buffer_drop.rst measured.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - synthesis of both levels, layout of the lane, to GDS and views
     - 6.1 min (02:11 to 02:17)
   * - the lane's release run, twelve cores
     - 14.5 min (02:17 to 02:32)
   * - the top's layout to GDS, beside the lane's run
     - 10.6 min (02:17 to 02:28)
   * - the top's release run, twelve cores
     - 103 min (02:32 to 04:15; the timing audits ended after 6,176 s)
   * - the project's checks beside it, three threads
     - 59 min (02:44 to 03:43), after the hand-off views and the wait
   * - ``make ir-clock``
     - under half a minute

Lane
----

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 151 s
   PASS  slack        54 of 54 items passed, 156 s
   PASS  lvs           7 of 7 items passed, 185 s
   PASS  gatesim      20 of 20 items passed, 664 s
   PASS  drc           3 of 3 items passed, 663 s
   PASS  ir            2 of 2 items passed, 872 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS adapt_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Setup +24.6 ps (SS), hold +9.4 ps (FF), drop 0.46% (VDD) and 0.45% (VSS) at
32.9 mW, 23,950 cells.

Top
---

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 405 s
   PASS  slack        72 of 72 items passed, 408 s
   PASS  gatesim      20 of 20 items passed, 456 s
   PASS  lvs           7 of 7 items passed, 735 s
   PASS  ir            2 of 2 items passed, 1012 s
   PASS  mutants       2 of 2 items passed, 1539 s
   PASS  drc           3 of 3 items passed, 2100 s
   PASS  exceptions    3 of 3 items passed, 6162 s
   PASS  clocks       30 of 30 items passed, 6162 s
   PASS  constrained  26 of 26 items passed, 6163 s
   PASS  sdc          30 of 30 items passed, 6176 s
   PASS  levels        1 of 1 items passed, 0 s
   PASS  goals         3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS adapt_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Both release runs compared their figures with ``runs/signoff.csv`` (record 18
of 18 and 19 of 19), written from partial runs on the development build's
identical layouts (commit 714dc90).

.. list-table:: The top's figures
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.1
   * - setup, worst (SS)
     - +53.7 ps
     - +54.9 ps
   * - hold, worst (FF)
     - +5.1 ps (``shift``; +6.9 ps in ``func``)
     - +6.7 ps
   * - drop at virus power, worst rail
     - 0.91% (VDD) and 0.88% (VSS) at 278.8 mW
     - 1.10% (VSS) and 1.07% (VDD) at 280.2 mW
   * - cells placed
     - 51,443, of them 8,004 port buffers
     - 51,197, of them 8,005 port buffers
   * - cell area
     - 6,793.4 um2
     - 6,690.1 um2
   * - wire
     - 581,338 um
     - 564,534 um
   * - ECO delay buffers
     - 4, on port nets (one on ``scan_en``, which read +5.3 ps)
     - 54, on port nets (four on ``scan_en``)
   * - DRC and router violations
     - 0 on 180 of 900 windows, 0
     - 0 on 180 of 900 windows, 0

Project's own checks
--------------------

The checks beside the top's run (``make checks-beside-signoff``, three
threads) ran from 02:44 to 03:43, and ``make ir-clock`` after the run. The
lines, cut to their figures:

.. code-block:: text

   PASS count adapt_lane: 23,950 instances as placed, 1.00 of the estimate 24,000
   PASS count adapt_top: 43,439 instances as placed, plus 8,004 port buffers, 1.21 of the estimate 36,000
   PASS slvt adapt_lane: 6.5% SLVT; adapt_top: 14.6% SLVT
   PASS skew adapt_lane SS 24.3 ps, FF 16.7 ps; hierarchy SS 81.8 ps, FF 51.8 ps
   PASS flat-timing SS func, mbist: setup +31.1 ps, hold +21.6 ps
   PASS flat-timing SS shift: setup +233.9 ps, hold +21.6 ps
   PASS flat-timing FF func, mbist: hold +6.9 ps, u_register_file.table_write_data[55] to table_write_data[54]/SI
   PASS flat-timing FF shift: hold +5.1 ps, axi_wdata[11] to u_register_file.gear_setting[171]/D
   PASS views layout and handoff: adapt_lane SS and FF: 37728 arcs, most optimistic +1.27 ps, most pessimistic +0.61 ps
   PASS views handoff: adapt_top SS and FF: 31688 arcs, most optimistic +0.24 ps, most pessimistic +1.06 ps
   PASS ir-clock lane buffers at 1x: 1.24% (at most 1.44%); at 1.25x: 1.55% (at most 1.80%),
        u_lane3/clkbuf_leaf_79_core_clk VSS: lane 0.45% + top 0.79%
   PASS ir-clock top buffers (606 clock cells) at 1x: 0.73%; at 1.25x: 0.91%, clock_pair23 VDD
   PASS ir-clock instances at 1x: 1.24% (at most 2.40%); at 1.25x: 1.55% (at most 3%), u_lane3 VSS
   PASS scan-shift adapt_lane: 4 chains of 919 to 921 flops; adapt_top: 38 chains of 919 to 1067 flops
   PASS four-state: 112 control bits known in 88 cycles, on the RTL and on both final netlists

No line of the run reads FAIL. The lane's clock arrivals at its port
registers spread less than in release 1.1 (runs/clock_buffer_drop.rst): the
skew inside the lane fell from 29.9 to 24.3 ps at SS, and the hierarchy's
reads 81.8 ps against 81.1 ps. The hold of the ``shift`` mode at FF is +5.1 ps,
against +6.7 ps in release 1.1, from ``axi_wdata[11]``, which the ECO's
session read at +8.5 ps, just over its 8 ps target, so it took no pad. The
ECO's session reads shift hold up to 3.4 ps better than sign-off's
extraction here (it allowed 2.9 ps in release 1.1), and sign-off's top run
reads the same +5.1 ps.

``make checks-bad`` on the release build (04:16 to 04:22) saw every check
fail its bad input, and exited 0:

.. code-block:: text

   FAIL count adapt_lane: 10 instances as placed (given, lane_small.def)
   FAIL slvt adapt_lane: 40.0% SLVT of 10 cells (given, lane_small.def)
   FAIL skew adapt_lane SS: 246.9 ps worst, at most 80 ps
   FAIL flat-timing SS func: setup WNS -660.4 ps TNS -660.4 ps (1 endpoints) from
        u_lane0/u_table.tbl_rdata[0] to u_table_access.read_data[0]
   FAIL ir-clock lane buffers at 1x: 1.56%, at most 1.44%; at 1.25x: 1.94%, at most 1.80%
   FAIL ir-clock top buffers at 1x: 1.50%, at most 1.44%; at 1.25x: 1.87%, at most 1.80%
   FAIL scan-shift adapt_lane: chain 0: no shifted pattern seen (expected after 921)
   FAIL four-state: control outputs unknown in 88 of 88 cycles, on the given files
   FAIL views: adapt_lane FF: most optimistic +229.75 ps at u_lane1/upd_taps[1]

Flat timing's bad input is now a timing miss on the complete design: the
stitched SPEF with one lane output net stretched to 5 kOhm and 200 fF. The
drop check's bad input fails on the 1.8% margin alone, each figure being
under the 2% target.

Hand-off
--------

``make handoff`` had written the 25 hand-off views inside the checks'
target, at 02:32, and had nothing left to do. ``make ir-report`` wrote the
drop table (runs/ir_report.rst) and the drop map (runs/top_ir_drop.png),
both copied from this run. runs/top_route.png is drawn from the development
build's top DEF, which is the same as this run's.
