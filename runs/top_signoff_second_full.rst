Top: whole sign-off run after the ECO
=====================================

The top was rebuilt with the ECO stage (commit 7a08ce7, the same layout at 1e6fab5) on the lane's
layout, whose own whole run had passed with the register-file view without
internal energy (runs/lane_signoff_pass.rst). The whole run of the top:

.. code-block:: text

   signoff run -j 12 signoff/adapt_top.toml --out build/signoff-full/adapt_top

A first attempt at six cores ran every check up to the gate-level runs in
25 minutes, and all of them passed, but its clocks audits ran one port at a
time at about 100 ports a minute over 8,000 ports, with the third mode's audit
queued behind the other two and the DRC windows. It was stopped and run again
at twelve cores, so that the three audits and more DRC windows ran side by
side.

The run at twelve cores ended after 67 minutes:

.. code-block:: text

   PASS  slack        72 of 72 items passed
   PASS  electrical   19 of 19 items passed
   PASS  ir            2 of 2 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  drc           3 of 3 items passed
           note: the deck ran on 180 of the die's 900 windows; --seed draws others
   PASS  lvs           7 of 7 items passed
   PASS  levels        1 of 1 items passed
   ERROR clocks        0 of 1 items passed, 4007 s
           openroad had not finished after 60 minutes (patience = 3 triples every time-out);
           see .../timing/func/SS/audit.log
   ERROR record        0 of 1 items passed
           runs/signoff.csv has no row for adapt_top: run once with --record, and commit it
   figures: synth_cells=22457 die_area_um2=89066 cell_area_um2=6837.6 wire_length_um=5.678e+05
            power_mw=274.2 setup_slack_ns=0.076152 hold_slack_ns=0.000262
   SIGNOFF FAIL adapt_top (not signed off): 25 passed; failed: clocks, sdc, constrained,
            exceptions, record; not applicable: frozen, antenna, rebuilt, faults

Every check that ran to its end passed. The four that failed share the
timing audits, whose ``func`` audit at SS was cut off at the default time-out
of an hour. By then it had written its lines for 7,923 ports, as had the
``mbist`` audit, and the ``shift`` audit for 8,000; which step was still
running was not looked into. The configuration now sets ``patience = 2`` for the
next run. The record check fails because the top's figures have never been
written to ``runs/signoff.csv``; the next whole run has to use ``--record``.

Setup is +76.2 ps at SS in ``func`` and ``mbist``. Hold is +9.9 ps at FF in
``func`` and +0.3 ps in ``shift``, at the scan input that the ECO padded.
The top's worst drop is 1.32% on VDD, in the south-east corner of the
margins, and 1.23% on VSS at ``u_lane3``, against the top's share of 1.6%.
DRC found only markers of the 16 rules that stock blocks break too.

What changed since the first run
--------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - First run (before the ECO)
     - This run
   * - equiv, rtl
     - 32 lane scan inputs differ
     - pass
   * - electrical
     - ``scan_en`` slew 0.518 ns at two clock gates' SE pins, 38 scan
       outputs without a port buffer
     - pass
   * - slack
     - shift hold -14.3 ps at one scan input
     - pass (72 of 72 items)
   * - ir
     - 2.95% (VDD) and 2.92% (VSS), at 78.0 mW a lane
     - 1.32% (VDD) and 1.23% (VSS), at 32.3 mW a lane
   * - gatesim
     - pass
     - pass, BIST and TAP included

Own checks on this layout
-------------------------

.. code-block:: text

   PASS flat-timing SS: setup WNS 34.7 ps, hold WNS 18.2 ps
   FAIL flat-timing FF: setup WNS 270.6 ps, hold WNS -1.0 ps (1 endpoint)
   FAIL skew hierarchy SS: 103.5 ps worst (SS core_clk 103.5 ps over 34529 registers), at most 100 ps
   FAIL ir-clock buffers: 1.74% of 0.7 V at virus power (2.18% at 1.25x, at most 2%),
        at u_lane7/clkbuf_leaf_2_core_clk VDD: lane 0.51% + top 1.23%
   PASS ir-clock instances: 1.74% at virus power (2.18% at 1.25x, at most 3%)
   PASS scan-shift adapt_top: 38 chains of 919 to 1067 flops shifted at 10 ns
   PASS four-state: 112 control bits known in 88 cycles from reset on, on the netlists
   PASS count adapt_top: 44,391 instances as placed, plus 8,004 port buffers
   PASS slvt adapt_top: 13.1% SLVT of 52,395 cells

The flat hold miss and the skew are those of the first run, since the ECO did
not touch the clock tree. The clock-buffer drop misses both shares: the
lane's 0.51% at that buffer against 0.5%, and the top's 1.23% at
``u_lane7`` against 1.1%. The grid-only analysis that sized the top grid gave
0.75% at the lane pins; why the routed top reads more has not been analysed.

Not run: a whole run with ``--record`` and the longer time-out, so the
clocks, sdc, constrained and exceptions checks have no verdict on the top.
