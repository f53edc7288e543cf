Top: clock skew through the hierarchy
=====================================

The skew check (``make skew``, ``scripts/checks/skew.tcl``) reads the top
and all eight lanes flat and takes the spread of the core clock's arrival
over every register, 34,529 of them. On the layout of commit bdee479 with
the sign-off run's parasitics it gave 103.5 ps at SS against the
specification's 100 ps, and 66.1 ps at FF. The check groups registers by the
clock that reaches them, so the 1,333 registers behind the ``u_cfg_gate_*``
gates count under ``cfg_clk`` (16.8 ps) and not in that figure. Both
registers of the pair are on ``core_clk``, and no clock gate is on either
path.

The pair
--------

.. list-table::
   :header-rows: 1

   * - Register
     - Arrival at SS (ps)
     - Clock path from the north pin
   * - ``u_lane7/g_bank[4].u_bank.u_arbiter.s3_span[18]`` (earliest)
     - 499.7
     - root, descent, middle, south half, ``clock_pair67``, one chain stage,
       the leaf of lane 7, then the lane's own root, branch and leaf
   * - ``u_step_schedule.elapsed[94]`` (latest)
     - 603.2
     - root, descent, middle, north half, ``clock_pair23``, the seven stages
       of the branch chain ``clock_branch_lane3``, then three tree levels

Arrivals are the mean of early and late. The lanes' registers lay between
499.7 and 545.6 ps, with lane means from 521.1 ps (lane 7) to 533.5 ps
(lane 0), and the top's own registers between 569.1 and 603.2 ps, with a mean
of 588.5 ps. The top's registers were therefore 61 ps after the lanes'
mean, where the clock stage aims for 40 ps.

Cause
-----

The clock stage tunes each branch of the top's registers to the latest lane
pin plus 206 ps (the lane's mean register latency) plus the lag of 40 ps.
Read flat, the lane's registers sit 193 ps on average behind the lane pin,
172 ps for the earliest. The 206 ps came from the lane's own reports, which
time the clock port through the BUFx4 driving cell that the lane's
constraints put on every input, while the top drives the pin from a BUFx12f
leaf beside it. Aiming at the latest pin instead of the mean pin added about
3 ps, and the estimated wires of the clock stage the last 5 ps. The chain
stages also move a branch by 25 to 35 ps, and rounding left branches up to
14 ps late. The latest branch was ``clock_branch_lane3`` at 615.3 ps against
a target of 601.8 ps on estimated wires.

So the skew added up from the 61 ps lag, 15 ps of the top's latest branch
above its own mean, 21 ps of lane 7's earliest register below its lane mean,
and 7 ps of lane 7 below the mean of the lanes. Every northern lane of a
pair gets its clock about 6 ps after its southern neighbour, because the
pair's driver stands beside the southern leaf and the one-stage leaf chains
can't add less than a stage.

The trial with ``TOP_LAG=35`` most likely left the database as it was. The
layout stages are stamped on the content of their scripts and the tool's
command line, and an environment variable is in neither, so make finds the
clock stage up to date when only ``TOP_LAG`` changes, and the check then
measures the same layout again. No log of that trial is kept. The clock log of the current layout gives targets of
601.8 ps, which is 355.8 + 206 + 40. Rebuilt with 35 ps, the branch
``clock_branch_lane3`` would have been 16.6 ps late, which is over half a
stage, so it would have lost a stage.

Fix
---

``flow/adapt_top/clock.tcl`` now aims at what the hierarchy sees:

* The lane latency is 193 ps, and each branch aims at the mean of the eight
  lane pins plus that latency plus the 40 ps lag.
* After the stage counts settle, a branch still late has some of its chain
  stages swapped for the low-Vt ``BUFx4``. The gain of one stage (8.3 to
  8.9 ps at SS) is measured on every chain first. Seven stages were swapped,
  and every branch ends between 15 ps early and 0.5 ps late.
* The lag is unchanged, but with the top's registers earlier the least
  hold slack of a sample input at FF in the top's own timing fell from 26.1
  to 13.9 ps. Any sample input whose hold slack at FF is under 20 ps
  in the top's own timing has its port buffer swapped for ``HB2xp67``, of
  the same width, so nothing new stands in the margins. The limit is above
  the repair's 10 ps because the lanes' timing views read these paths about
  15 ps better than the hierarchy read flat. A first trial with 10 ps swapped
  none and failed flat hold at FF by 1.6 ps on 11 sample inputs of lanes 0
  and 2 (``smp_window[502]`` into ``u_lane0/u_sample.s0_window[502]``, for
  example), whose slack in the top's own timing was 14 to 15.5 ps.

Results
-------

The top was rebuilt from its clock stage in a separate checkout of commit
bdee479 with this change and the version of ``constraints/adapt_top/top.sdc``
that names each port bus whole,
through routing, the ECO and the final stage, on four threads. The layout
checks read the top's flow parasitics (``final.spef``) and the lane's
sign-off parasitics. For a like comparison the same checks were run on the
previous top with its flow parasitics, and the sign-off figures are given
where they exist.

Skew and flat timing come from ``scripts/checks/skew.tcl`` and
``scripts/checks/flat_timing.tcl`` (the functional mode), one corner a
session as ``make skew`` and ``make flat-timing`` run them, the top's own
figures from the final stage's reports
(``final_summary.rpt``, ``final_clock_arrival.rpt``), and the hold buffers
are counted in the stage's DEF. The first column is the current build's
sign-off run, for which the top's own figures were not taken again. On the
new layout ``make skew`` passed all four items::

    PASS skew hierarchy SS: 70.1 ps worst (SS cfg_clk 8.9 ps over 1333 registers,
        SS core_clk 70.1 ps over 34529 registers), at most 100 ps
    PASS skew hierarchy FF: 51.6 ps worst (FF cfg_clk 14.5 ps over 1333 registers,
        FF core_clk 51.6 ps over 34529 registers), at most 100 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Before, sign-off parasitics
     - Before
     - First trial (limit 10 ps)
     - After
   * - skew through the hierarchy, SS (ps)
     - 103.5
     - 102.7
     - 71.8
     - 70.1
   * - skew through the hierarchy, FF (ps)
     - 66.1
     - 64.0
     - 51.9
     - 51.6
   * - flat setup, SS (ps)
     - +34.7
     - +34.7
     - +34.7
     - +34.7
   * - flat hold, SS (ps)
     - +18.2
     - +18.7
     - +22.4
     - +21.3
   * - flat hold, FF (ps)
     - -1.0
     - +0.5
     - -1.6 (11 endpoints)
     - +6.0
   * - top's final setup (ps)
     - not run
     - +55.5
     - +68.0
     - +68.7
   * - top's final hold (ps)
     - not run
     - +10.1
     - +9.0
     - +6.6
   * - top's registers at SS, mean and latest (ps)
     - not run
     - 583.8, 602.6
     - 556.7, 570.8
     - 553.4, 566.6
   * - hold buffers after the clock stage
     - not run
     - 3,509
     - 3,285
     - 3,261
   * - hold buffers after routing
     - not run
     - 8,577
     - 7,750
     - 7,848
   * - sample port buffers swapped for hold buffers
     - not run
     - none
     - none
     - 1,230
   * - low-Vt chain stages
     - not run
     - none
     - 7
     - 7
   * - detailed route violations
     - not run
     - 0
     - 0
     - 0
   * - design area (um^2)
     - not run
     - 77,834
     - 77,769
     - 77,815

After the change the earliest register is still the same one in lane 7
(495.8 ps at SS), and the latest is ``u_lane_statistics0.shadow[98]``
behind its shadow gate (565.9 ps). The top's registers now average 557.8 ps,
34 ps after the lanes' mean of 523.5 ps, a little under the 40 ps aimed for,
because the fine tuning only brings late branches forward. The top's own
worst hold, +6.6 ps, is between two registers of the table access unit
(``u_table_access.tbl_wdata[3]`` into ``tbl_wdata[45]``).

What was not checked
--------------------

The skew check keeps ``cfg_clk`` apart from ``core_clk``, though its
registers take the same edges through their gates. Taken together the
registers spread 103.5 ps before and 70.7 ps after (a ``cfg_clk`` register
at 566.5 ps), so the grouping hides 0.6 ps here, and we left the check as
it is.

The top's whole sign-off run was not repeated on the new layout, so the
figures above rest on the flow's extraction of the top, not sign-off's. The
lane is unchanged. Flat timing ran in the functional mode only, and the
top's own timing was read in the final stage's reports alone. The clock
tree record (runs/top_clock_tree.rst) describes the tree as it was first
built, aimed at the latest lane pin plus 206 ps. The figures
for the register-file macros rest on their typical-only view and are
estimates.
