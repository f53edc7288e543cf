Clean run: both levels and the own checks in one ``make signoff``
================================================================

This run was one uninterrupted ``make signoff`` in a fresh clone at commit
1e3f367, with an empty build folder. It started at 10:27 and ended at
14:07, after 219.8 minutes, with exit status 0:

.. code-block:: text

   git clone <project> repo && ln -s <empty folder> repo/build
   make signoff SIGNOFF_CORES=12 SIGNOFF_RECORD=--record

The one change to the layout since release 1.0 (runs/release_1_0_signoff.rst)
is the top's ECO. It now puts delay buffers on the top register inputs fed
from a lane (runs/top_flat_hold.rst), 33 buffers on 32 endpoints. The lane's
final DEF is the same as in the development build of this session. The top's
final DEF is also the same as there (sha256 3c8e388a...). That build had
rebuilt the top's route stage with the change to procs.tcl (commit eeb11a0).

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - synthesis and layout of the lane, to GDS and views
     - 3.5 min
   * - whole sign-off of the lane, twelve cores
     - 14.6 min
   * - synthesis and layout of the top, ECO and GDS included
     - 7.8 min
   * - whole sign-off of the top, twelve cores
     - 105 min (the timing audits ended after 6,245 s)
   * - ``make checks``, one check after another
     - 88 min

Lane
----

.. code-block:: text

   PASS  slack        54 of 54 items passed
   PASS  electrical   19 of 19 items passed
   PASS  ir            2 of 2 items passed
   PASS  lvs           7 of 7 items passed
   PASS  drc           3 of 3 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS adapt_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Setup +14.2 ps (SS), hold +8.0 ps (FF), IR drop 0.55% at 33.1 mW, 24,644
cells. These are the release 1.0 figures to the digit.

A later ``signoff run --release`` of the lane on the same build compared the
recorded figures (record: 18 of 18 items) and gave SIGNOFF PASS (28 passed). The
top's ``signoff run --release`` (ten cores, from 13:10, beside the own checks
and CI) passed every check up to DRC (3,272 s) and was stopped at 15:13 with
its timing audits still running, so it has no verdict.

Top
---

.. code-block:: text

   PASS  slack        72 of 72 items passed, 333 s
   PASS  electrical   19 of 19 items passed, 326 s
   PASS  ir            2 of 2 items passed, 980 s
   PASS  lvs           7 of 7 items passed, 771 s
   PASS  mutants       2 of 2 items passed, 1592 s
   PASS  drc           3 of 3 items passed, 2143 s
   PASS  exceptions    3 of 3 items passed, 6221 s
   PASS  clocks       30 of 30 items passed, 6222 s
   PASS  constrained  26 of 26 items passed, 6224 s
   PASS  sdc          30 of 30 items passed, 6245 s
   PASS  levels        1 of 1 items passed
   PASS  goals         3 of 3 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS adapt_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

.. list-table:: The top's figures
   :header-rows: 1

   * - Figure
     - This run
     - Release 1.0
   * - setup, worst (SS)
     - +48.5 ps
     - +48.7 ps
   * - hold, worst (FF)
     - +6.6 ps
     - +6.6 ps
   * - drop at virus power, worst rail
     - 1.10% at 280.2 mW
     - 1.10% at 280.2 mW
   * - cells placed
     - 51,340, of them 8,005 port buffers
     - 51,307
   * - cell area
     - 6,700.5 um2
     - 6,698.1 um2

Project's own checks
--------------------

.. code-block:: text

   PASS count adapt_lane: 24,644 instances as placed, 1.03 of the estimate 24,000
   PASS count adapt_top: 43,335 instances as placed, plus 8,005 port buffers, 1.20 of the estimate 36,000
   PASS slvt adapt_lane: 6.2% SLVT; adapt_top: 15.1% SLVT
   PASS skew adapt_lane SS 29.9 ps, FF 33.4 ps; hierarchy SS 88.1 ps, FF 60.2 ps
   PASS flat-timing SS func, mbist: setup +25.1 ps, hold +21.2 ps
   PASS flat-timing SS shift: setup +502.3 ps, hold +21.2 ps
   PASS flat-timing FF func, mbist: hold +6.6 ps, u_register_file.gear_setting[188] to u_register_file.product_start[5]/SI
   PASS flat-timing FF shift: hold +3.2 ps, axi_wdata[3] to u_register_file.adapt_enable[3]/D
   PASS ir-clock lane buffers at 1x: 1.57% (at most 1.60%); at 1.25x: 1.96% (at most 2%),
        u_lane7/clkbuf_leaf_21_core_clk VSS: lane 0.55% + top 1.02%
   PASS ir-clock top buffers (633 clock cells) at 1x: 0.87%; at 1.25x: 1.09%, clock_middle VSS
   PASS ir-clock instances at 1x: 1.57% (at most 2.40%); at 1.25x: 1.96% (at most 3%), u_lane7 VSS
   PASS scan-shift adapt_lane: 4 chains; adapt_top: 38 chains of 919 to 1067 flops
   PASS four-state: 112 control bits known in 88 cycles, on the RTL and on both final netlists

Every own check passes, and no line of the run reads FAIL. The flat hold
miss of release 1.0 (-0.05 ps into ``u_table_access.read_data[35]``) is
gone: no path from a lane is among the worst flat paths now. The worst flat
hold at FF is inside the top, +6.6 ps in ``func`` and ``mbist``. In
``shift`` it is +3.2 ps from an AXI input, ``axi_wdata[3]``, whose port net
the ECO pads for flat timing (runs/top_flat_hold.rst). That margin is thin. ``signoff/pending``
is empty.

Hand-off
--------

``make handoff`` then wrote all 25 views into ``build/handoff`` in the same
checkout, and ``make ir-report`` the drop table and map, in 3.0 minutes in
all. ``runs/ir_report.rst`` and ``runs/top_ir_drop.png`` came out the same,
byte for byte, as those of release 1.0.
