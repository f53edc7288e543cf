Release 1.1: both levels as release runs, from an empty build folder
===================================================================

The run was one ``make signoff`` in a fresh clone at commit 44772ca, with an
empty build folder, and both whole sign-off runs made as release runs:

.. code-block:: text

   git clone <project> repo && ln -s <empty folder> repo/build
   make signoff SIGNOFF_CORES=12 SIGNOFF_RECORD=--release
   make handoff
   make ir-report

It started at 19:47 and ended at 23:24, after 216 minutes, with exit status
0; ``make handoff`` and ``make ir-report`` took 23 seconds more. During the
top's sign-off run, at 20:44, the clone was
moved on to commit 36e72c7, which changes only ``scripts/checks/skew.tcl``:
the hierarchy skew had lost its list of lane instances and stopped on its
per-lane lines. No build stage and no sign-off check reads that script, and
``make checks`` had not started, so every step of the run but the skew check
ran on the files of commit 44772ca, and the skew check on those of 36e72c7.
Release 1.1 is commit 36e72c7.

The lane's and the top's final DEFs are the same, byte for byte, as those of
the development build at commit 6f007b1 that the records of this release
measured (runs/top_flat_hold.rst, runs/view_accuracy.rst).

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - synthesis and layout of the lane, to GDS
     - 4.1 min (19:47 to 19:51)
   * - the lane's release run, twelve cores
     - 15.2 min
   * - the lane's views, synthesis and layout of the top, ECO and GDS
     - 8.1 min
   * - the top's release run, twelve cores
     - 110.8 min (20:15 to 22:06; the timing audits ended after 6,644 s)
   * - ``make checks``, one check after another
     - 78 min (22:06 to 23:24)

Lane
----

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 153 s
   PASS  slack        54 of 54 items passed, 156 s
   PASS  lvs           7 of 7 items passed, 177 s
   PASS  gatesim      20 of 20 items passed, 691 s
   PASS  drc           3 of 3 items passed, 713 s
   PASS  ir            2 of 2 items passed, 836 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS adapt_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Setup +14.2 ps (SS), hold +8.0 ps (FF), drop 0.55% at 33.1 mW, 24,644 cells,
as in release 1.0: the lane is unchanged. ``gatesim`` ran the ten bench runs
on the synthesized and the final netlist.

Top
---

.. code-block:: text

   PASS  slack        72 of 72 items passed, 422 s
   PASS  electrical   19 of 19 items passed, 414 s
   PASS  gatesim      20 of 20 items passed, 586 s
   PASS  lvs           7 of 7 items passed, 860 s
   PASS  ir            2 of 2 items passed, 1317 s
   PASS  mutants       2 of 2 items passed, 1744 s
   PASS  drc           3 of 3 items passed, 2404 s
   PASS  exceptions    3 of 3 items passed, 6620 s
   PASS  clocks       30 of 30 items passed, 6621 s
   PASS  constrained  26 of 26 items passed, 6624 s
   PASS  sdc          30 of 30 items passed, 6644 s
   PASS  levels        1 of 1 items passed, 0 s
   PASS  goals         3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS adapt_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The ``lock`` check has nothing to compare in a clone outside the project's
folder, and says so. Both release runs compared their figures with
``runs/signoff.csv`` (record 18 of 18 and 19 of 19), whose top row was
written from partial runs on the same layout (commit 15c1c5b).

.. list-table:: The top's figures
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Clean run after release 1.0 (commit 1e3f367)
   * - setup, worst (SS)
     - +54.9 ps (``u_lane7/tbl_rdata[6]`` to ``u_table_access.read_data[6]``)
     - +48.5 ps
   * - hold, worst (FF)
     - +6.7 ps (``u_register_file.gear_setting[188]`` to ``product_start[5]/SI``)
     - +6.6 ps
   * - drop at virus power, worst rail
     - 1.10% (VSS) and 1.07% (VDD) at 280.2 mW
     - 1.10% at 280.2 mW
   * - cells placed
     - 51,197, of them 8,005 port buffers
     - 51,340
   * - cell area
     - 6,690.1 um2
     - 6,700.5 um2
   * - ECO delay buffers
     - 54, on port nets (four on ``scan_en``, which read -43.0 ps)
     - 164 on port nets, 33 on lane outputs
   * - DRC and router violations
     - 0 on 180 of 900 windows, 0
     - 0 on 180 of 900 windows, 0

Project's own checks
--------------------

``make checks`` was also run beside the top's sign-off, on the same build
from 20:17, as soon as the top's sign-off run had exported its netlist and
SPEF, to have its verdicts early (``CHECK_OUT=build/checks-parallel``, at
commit 44772ca). Every check passed in it but the hierarchy skew, which
stopped on the fault that commit 36e72c7 mends. ``make skew`` at 36e72c7
then passed (from 20:57, ``CHECK_OUT=build/checks-parallel-skew``). The
lines of those two runs, cut to their figures:

.. code-block:: text

   PASS count adapt_lane: 24,644 instances as placed, 1.03 of the estimate 24,000
   PASS count adapt_top: 43,192 instances as placed, plus 8,005 port buffers, 1.20 of the estimate 36,000
   PASS slvt adapt_lane: 6.2% SLVT; adapt_top: 15.1% SLVT
   PASS skew adapt_lane SS 29.9 ps, FF 33.4 ps; hierarchy SS 81.1 ps, FF 55.1 ps
   PASS flat-timing SS func, mbist: setup +25.1 ps, hold +21.2 ps
   PASS flat-timing SS shift: setup +234.0 ps, hold +21.2 ps
   PASS flat-timing FF func, shift, mbist: hold +6.7 ps, u_register_file.gear_setting[188] to u_register_file.product_start[5]/SI
   PASS views layout: adapt_lane SS: 37728 arcs, most optimistic +0.82 ps, most pessimistic +0.62 ps
   PASS views handoff: adapt_lane SS: the same
   PASS views handoff: adapt_top SS: 31688 arcs, most optimistic +0.16 ps, most pessimistic +5.72 ps
   PASS views layout: adapt_lane FF: 37728 arcs, most optimistic +0.76 ps, most pessimistic +0.34 ps
   PASS views handoff: adapt_lane FF: the same
   PASS views handoff: adapt_top FF: 31688 arcs, most optimistic +0.15 ps, most pessimistic +0.61 ps
   PASS ir-clock lane buffers at 1x: 1.57% (at most 1.60%); at 1.25x: 1.96% (at most 2%),
        u_lane7/clkbuf_leaf_21_core_clk VSS: lane 0.55% + top 1.02%
   PASS ir-clock top buffers (633 clock cells) at 1x: 0.87%; at 1.25x: 1.09%, clock_middle VSS
   PASS ir-clock instances at 1x: 1.57% (at most 2.40%); at 1.25x: 1.96% (at most 3%), u_lane7 VSS
   PASS scan-shift adapt_lane: 4 chains; adapt_top: 38 chains of 919 to 1067 flops
   PASS four-state: 112 control bits known in 88 cycles, on the RTL and on both final netlists

The ``make checks`` that ``make signoff`` runs itself, at commit 36e72c7,
then gave the same lines, figure for figure, the hierarchy skew included
(SS 81.1 ps, FF 55.1 ps), and no line of the run reads FAIL.

``make checks-bad`` on the same build (``CHECK_OUT=build/checks-parallel``,
at 22:07) saw every check fail its bad input, the new one too:
``FAIL views: adapt_lane FF: 37728 arcs, most optimistic +217.84 ps at
u_lane3/upd_context[27] (output) hold rise``. Flat timing's bad input is
weak: it fails for want of a routed top, not on a timing miss.

Flat timing on sign-off's extraction now passes with its worst hold paths
inside the top in every mode, and none of them crosses a lane's edge. The
``shift`` hold at FF that was +3.2 ps in the clean run (``axi_wdata[3]``,
padded 20 ps beyond the target then) is +6.7 ps without that padding. The
hierarchy skew reads 81.1 and 55.1 ps against 88.1 and 60.2 ps before,
because the clock nets into the lanes now carry their wires.

Hand-off
--------

``make checks`` built the 25 hand-off views first, since ``make
check-views`` compares them (20:17 to 20:20). ``make ir-report`` then wrote
the drop table, which is the same, line for line, as release 1.0's
(runs/ir_report.rst), and the drop map (runs/top_ir_drop.png), redrawn for
this layout.
