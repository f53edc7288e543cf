Release 1.0 run: both levels from an empty build folder
=======================================================

Release 1.0 was built by ``make signoff`` in a fresh clone with an empty build
folder, with the whole sign-off runs at twelve cores and their figures
recorded:

.. code-block:: text

   git clone <project> repo && mkdir build && ln -s <empty folder> repo/build
   make signoff SIGNOFF_CORES=12 SIGNOFF_RECORD=--record
   make handoff
   make ir-report

The run took three attempts, and the fixes between them went into the same
checkout.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Commit
     - Result
     - Fix that followed
   * - first, 05:28
     - 3f8213c
     - lane: electrical failed, two pins over the 320 ps slew limit (0.3336
       and 0.3234 ns at SS); top: the clock stage's stamp read the lane's SS
       view before any rule had written it, and make stopped
     - the lane's flow repairs slew to 270 ps, and the top's clock stamp
       depends on the view (commit 34e7a9c)
   * - second, from 05:55
     - 34e7a9c, the top's ECO of 33c5d19
     - lane: SIGNOFF PASS. Top: electrical failed, ``test_mode``'s north band
       buffer (a BUFx2) drove 77 scan gates at 0.47 ns of slew; slack failed,
       ``scan_en`` into the SE pins of the statistics shadow registers missed
       shift hold by 45.6 ps (SS) and 33.8 ps (FF). Stopped after those
       checks had reported.
     - band buffers with more than 16 loads are a BUFx6f, and the ECO pads
       from the port's own net (commit 1d12038); scan_en still missed, since
       the ECO session times no shift path from it at all (the shadow
       registers sit behind clock gates that pass no clock there), so
       scan_en takes six pads (commit a229f3c)
   * - third, from 07:07
     - a229f3c
     - see below
     -

The lane's inputs are the same at 34e7a9c and at a229f3c, so its layout and
sign-off run of the second attempt stand. For the third attempt ``make``
rebuilt the top from its ECO stage, and ``make signoff-top`` ran the top's
whole sign-off. The project's own checks ran as their separate targets side
by side (``make count slvt ir-clock scan-shift four-state``, ``make skew``
and ``make flat-timing`` for each mode), on the views that the top's run had
exported, while its timing audits were still running.

Lane
----

The lane's run took 14.5 minutes at twelve cores, after 2.5 minutes of synthesis
and layout.

.. code-block:: text

   PASS  slack        54 of 54 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       15 of 15 items passed
   PASS  ir            2 of 2 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  drc           3 of 3 items passed
   PASS  lvs           7 of 7 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS adapt_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Lock is not applicable in a clone without the locked folder beside it; the
configuration includes the locked limits, and the die-area goal passed
(8,846 of at most 8,846 um2).

Top
---

The top's run took 105 minutes at twelve cores, after 2 minutes to rebuild
its ECO stage, final database and GDS. Its timing audits, which outlasted
the hour in the earlier runs (runs/top_timing_audit.rst), ended after 6,298 s
within the three hours of ``patience = 3``.

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        72 of 72 items passed
   PASS  ir            2 of 2 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  lvs           7 of 7 items passed
   PASS  mutants       2 of 2 items passed
   PASS  drc           3 of 3 items passed, 2298 s
   PASS  exceptions    3 of 3 items passed, 6298 s
   PASS  clocks       30 of 30 items passed, 6298 s
   PASS  constrained  26 of 26 items passed, 6301 s
   PASS  sdc          30 of 30 items passed, 6315 s
   PASS  levels        1 of 1 items passed
   PASS  goals         3 of 3 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS adapt_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

.. list-table:: The top's figures
   :header-rows: 1

   * - Figure
     - Value
   * - setup, worst (``func`` and ``mbist``, SS)
     - +48.7 ps, ``axi_awaddr[2]`` to ``u_register_file.product_start[30]``
   * - hold, worst (every mode, FF)
     - +6.6 ps
   * - hold at SS in ``shift``
     - +21.2 ps (was -45.6 ps in the second attempt)
   * - drop at virus power
     - 1.07% (VDD, ``hold37632`` in the south-east corner) and 1.10% (VSS)
       at 280.2 mW with the lanes
   * - mean clock arrival at SS
     - 560 ps (``core_clk``) and 566 ps (``cfg_clk``) after the pin
   * - port skew, worst
     - 25.7 ps (``shift``, FF, against 500 ps); 13.5 ps for ``cfg_clk``
       (against 94 ps)
   * - cells placed
     - 51,307, of them 8,005 port buffers
   * - router violations
     - 0

The flow's own final report of the top reads setup below zero on the AXI
input paths (-3.9 ps). That report times both corners in one session, where
the latency of the generated ``cfg_clk`` mixes the corners. Timed one corner a
session, as sign-off does, the same path reads +48.7 ps.

Project's own checks
--------------------

.. code-block:: text

   PASS count adapt_lane: 24,644 instances as placed, 1.03 of the estimate 24,000
   PASS count adapt_top: 43,302 instances as placed, plus 8,005 port buffers, 1.20 of the estimate 36,000
   PASS slvt adapt_lane: 6.2% SLVT; adapt_top: 15.1% SLVT
   PASS skew adapt_lane SS 29.9 ps, FF 33.4 ps; hierarchy SS 88.1 ps, FF 60.2 ps
   PASS ir-clock lane buffers at 1.25x: 1.96%, at u_lane7/clkbuf_leaf_21_core_clk VSS: lane 0.55% + top 1.02%
   PASS ir-clock top buffers (633 clock cells of the top) at 1.25x: 1.09%, at clock_middle VSS
   PASS ir-clock instances at 1.25x: 1.96%, at u_lane7 VSS
   PASS scan-shift adapt_lane: 4 chains; adapt_top: 38 chains
   PASS four-state: 112 control bits known in 88 cycles, on the RTL and on both final netlists
   PASS flat-timing SS func, shift, mbist: setup +25.1 ps (func, mbist), hold +21.2 ps
   FAIL flat-timing FF func, shift, mbist: hold -0.05 ps, 1 endpoint,
        u_lane1/u_table.tbl_rdata[35] to u_table_access.read_data[35]/D (cfg_clk)

The last miss is new. The AXI, scan and sample inputs, which failed flat
before (runs/top_flat_hold.rst), pass. The failing path runs from a lane's
table read register to a top register behind the configuration clock gates,
on clock branches that part at the trunk. The top's hold repair keeps 10 ps
on the lanes' timing views, and 5% OCV on the unshared branches takes about
as much when the hierarchy is read flat.

``make checks-bad`` on the release build then showed every check failing on
its bad input (3.7 minutes), the new ``ir-clock`` items on the top's clock
cells among them.

Hand-off
--------

``make handoff`` then wrote every view into ``build/handoff`` in 1.5 minutes
(the top's views again after its ECO; the lane's from the second attempt),
and ``make ir-report`` the drop table (runs/ir_report.rst) and the drop map
(runs/top_ir_drop.png).

After the release, commit 0edcb3a changed only a comment, a log line and
where one constant is set in the top's ECO script. Rebuilt from the release
build's route stage, the ECO and final stages gave the same final DEF
(sha256 90705a2f...).
