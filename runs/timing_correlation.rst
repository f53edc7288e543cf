Flat timing in every mode, and the flow against sign-off
========================================================

The top's flat timing check used to read only the ``func`` constraints. We
extended it to ``func``, ``shift`` and ``mbist``, one session for each mode
and corner, and ran it on the layout of commit bdee479 with the views that the
whole sign-off runs of both levels exported (``layout/final.v`` and
``parasitics/SS.spef`` or ``FF.spef``), three sessions at a time on one
thread each:

.. code-block:: text

   make flat-timing CHECK_OUT=build/checks-flat-modes FLAT_MODES=func CHECK_THREADS=1
   make flat-timing CHECK_OUT=build/checks-flat-modes FLAT_MODES=shift CHECK_THREADS=1
   make flat-timing CHECK_OUT=build/checks-flat-modes FLAT_MODES=mbist CHECK_THREADS=1

A session took about ten minutes. Every data port had its port delay after
the constraints were read, so the new names of the port buses in
``top.sdc`` match the same bits as the patterns before them.

Flat timing
-----------

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Worst setup path
     - Hold
     - Worst hold path
   * - ``func``
     - SS
     - +34.7 ps
     - ``u_lane2`` ``writeback_word[48]`` to ``writeback_word[63]`` of bank 0
     - +18.2 ps
     - ``u_register_file.gear_setting[88]`` to ``u_axi_slave.data_register[17]/SI``
   * - ``func``
     - FF
     - +270.6 ps
     - ``u_lane0/u_update_port.upd_taps[170]`` to port ``upd_taps[170]``
     - -1.0 ps (1 endpoint)
     - port ``smp_window[502]`` to ``u_lane0/u_sample.s0_window[502]/D``
   * - ``shift``
     - SS
     - +604.8 ps
     - ``u_bist_controller.fail_copy[52]`` to ``u_tap_controller.data_shift[54]``
     - -28.8 ps (67 endpoints, -849 ps in all)
     - port ``axi_wdata[25]`` to ``u_axi_slave.data_register[25]/D``
   * - ``shift``
     - FF
     - +768.5 ps
     - ``u_bist_controller.fail_copy[32]`` to ``u_tap_controller.data_shift[34]``
     - -28.1 ps (196 endpoints, -2,356 ps in all)
     - port ``scan_en`` to ``u_lane_statistics0.counter[195]/SE``
   * - ``mbist``
     - SS
     - +34.7 ps
     - as in ``func``
     - +18.2 ps
     - as in ``func``
   * - ``mbist``
     - FF
     - +270.6 ps
     - as in ``func``
     - -1.0 ps (1 endpoint)
     - as in ``func``

Setup is met everywhere. Hold misses at FF in ``func`` and ``mbist`` at the
one sample input found before, and in ``shift`` at both corners. Every
``shift`` miss is a port into one of the top's own registers. Shift mode
times the AXI inputs against ``core_clk``, and at FF 177 of the 196 failing
endpoints are ``D`` pins behind them (121 in ``u_register_file``, 56 in
``u_axi_slave``), 18 are ``SE`` pins of ``u_lane_statistics0`` fed from
``scan_en``, and one is an ``SI`` pin. At SS 53 of the 67 are in
``u_axi_slave``. The failing endpoints are listed in
``hold_shift_ff_failing.rpt`` and ``hold_shift_ss_failing.rpt``.

The hold miss at ``smp_window[502]``
------------------------------------

The port's minimum input delay is 0 against the mean clock arrival, which the
constraints take as the arrival at the register nearest that mean. Read flat,
the mean over all 34,529 registers is 312.5 ps at FF, and the register nearest
it is ``u_lane4/u_sample.s0_window[339]``. The path at FF:

.. code-block:: text

   launch   clock_middle/Y  88.9   clock_lane4/Y 186.8   u_lane4 .../s0_window[339]/CLK  289.2 (early)
            smp_window[502] 289.8  input4352, u_lane0/input2785, hold5239..5241   D 352.8
   capture  clock_middle/Y 101.2   clock_lane0/Y 216.1   u_lane0 clkbuf_leaf_0  335.8
            u_lane0/u_sample.s0_window[502]/CLK 338.3 (late), uncertainty 8.0, hold 7.6, required 353.9
   slack    -1.0

Lane 4 hangs on the south half of the tree and lane 0 on the north half, so
the two clock paths part at ``clock_middle``. The launch runs 5% early and the
capture 5% late over their whole length. No reconvergence credit is given for
the trunk either, because the launch is the reference pin of an input delay.

Sign-off times the top on the lane's Liberty view. The capture side survives
in it: the view's hold arc of ``smp_window[502]`` against ``core_clk`` is about
79 ps at these slews, which is lane 0's own tree (122 ps after ``clock_lane0``,
late) plus the flop's hold, less the three hold buffers. What the view hides
are the lanes' 29,456 registers. Sign-off's mean arrival counts only the
top's own 5,073 registers, 338.9 ps at FF, and launches the port from
``u_lane_statistics2.shadow[216]``. The launch moves 26.4 ps later, and
sign-off reads +25.8 ps of hold at ``u_lane0/smp_window[502]``. The lane alone
reads +14.1 ps at the same input. The top's own registers sit about 30 ps
after the lanes' at FF, so every port that launches against ``core_clk`` and
is captured by a top register loses that much in flat timing. This is the
cause of the ``shift`` misses as well.

The flow against sign-off
-------------------------

The flow times its final database in one session with SS and FF loaded, on
its own extraction (``final.spef``, one file for both corners) and the
``func`` constraints only (``flow/adapt_*/finish.tcl``). Its reports give
setup at SS and hold at FF. Sign-off reads one corner a session, on its own
extraction with via resistances set, and all three modes. For the corners and
modes that the flow does not report, we repeated the flow's timing in
openroad on the database that sign-off exported, with the flow's SPEF and one
corner a session (marked "replay"):

.. code-block:: text

   source flow/common/liberty.tcl          ;# corners set to one corner
   read_db build/signoff-full/$level/layout/final.odb
   read_spef build/layout/$level/final.spef
   set ::clock_tree_built 1
   read_sdc constraints/$level/$mode.sdc
   set_propagated_clock [all_clocks]

With both corners loaded, openroad puts ``cfg_clk`` 130 to 260 ps off in
such a replay of the top, as the flat check once did, so only one-corner
replays are used. The replay of the lane's ``func`` hold at FF reads 8.7 ps on
the path where the flow's report reads 9.5 ps. The gap is sign-off's figure
less the flow's. A positive gap means that sign-off reads more slack.

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Corner
     - Setup, flow
     - Setup, sign-off
     - Gap
     - Hold, flow
     - Hold, sign-off
     - Gap
   * - lane
     - ``func``
     - SS
     - +29.6 (report)
     - +34.7
     - +5.1
     - +18.5 (replay)
     - +20.1
     - +1.6
   * - lane
     - ``func``
     - FF
     - +227.2 (replay)
     - +224.6
     - -2.6
     - +9.5 (report)
     - +9.4
     - -0.1
   * - lane
     - ``shift``
     - SS
     - +1120.0 (replay)
     - +1123.4
     - +3.4
     - +18.5 (replay)
     - +20.1
     - +1.6
   * - lane
     - ``shift``
     - FF
     - +1271.3 (replay)
     - +1254.8
     - -16.5
     - +8.7 (replay)
     - +9.4
     - +0.7
   * - lane
     - ``mbist``
     - SS
     - +29.6 (replay)
     - +34.7
     - +5.1
     - +18.5 (replay)
     - +20.1
     - +1.6
   * - lane
     - ``mbist``
     - FF
     - +227.2 (replay)
     - +224.6
     - -2.6
     - +8.7 (replay)
     - +9.4
     - +0.7
   * - top
     - ``func``
     - SS
     - +55.5 (report), +68.1 (replay)
     - +76.2
     - +20.7
     - +18.7 (replay)
     - +18.2
     - -0.5
   * - top
     - ``func``
     - FF
     - +287.7 (replay)
     - +288.4
     - +0.7
     - +10.1 (report)
     - +9.9
     - -0.2
   * - top
     - ``shift``
     - SS
     - +580.8 (replay)
     - +583.5
     - +2.7
     - +18.7 (replay)
     - +18.2
     - -0.5
   * - top
     - ``shift``
     - FF
     - +768.4 (replay)
     - +768.5
     - +0.1
     - +3.2 (ECO), +1.9 (replay)
     - +0.3
     - -2.9
   * - top
     - ``mbist``
     - SS
     - +68.1 (replay)
     - +76.2
     - +8.1
     - +18.7 (replay)
     - +18.2
     - -0.5
   * - top
     - ``mbist``
     - FF
     - +287.7 (replay)
     - +288.4
     - +0.7
     - +10.1 (replay)
     - +9.9
     - -0.2

All figures are in ps. Sign-off's figure is the worse of its register and
output items (``setup`` and ``output_setup``, ``hold`` and ``output_hold``).

Setup at SS reads better at sign-off than in the flow, by 5.1 ps in the lane
and 20.7 ps at the top. At the top, 12.6 ps of that is the flow's own session
with both corners loaded: the one-corner replay on the same SPEF finds
sign-off's worst path (``u_step_schedule.elapsed[80]`` to
``current_gear[9]``) at +68.1 ps, where the flow's report has
``elapsed[40]`` to ``elapsed[52]`` at +55.5 ps. The other 8.1 ps come from
sign-off's own extraction and settings, which we did not take apart.
Hold agrees within 0.5 ps in ``func``. The largest adverse gap is the top's
``shift`` hold at FF: the ECO stops at 3.2 ps, and sign-off reads 0.3 ps at
the same scan input, less than the gap.

Proposed targets
----------------

.. list-table::
   :header-rows: 1

   * - File and line
     - Now
     - Proposed
     - Reason
   * - ``flow/adapt_top/eco.tcl``, line 105 (and the comment on line 99)
     - ``>= 2.0``
     - ``>= 8.0``
     - sign-off reads ``shift`` hold 2.9 ps below the ECO's figure, so the
       ECO's 2 ps left 0.3 ps. At 8 ps sign-off keeps about 5 ps. Sign-off
       reads four endpoints under 5 ps now, well within the loop's 12 rounds.
   * - ``flow/adapt_lane/clock.tcl``, line 98, and ``route.tcl``, line 85
     - ``-hold_margin 10``
     - ``-hold_margin 20``
     - flat timing reads the sample inputs' hold 15.1 ps below the lane alone
       (+14.1 ps against -1.0 ps at ``smp_window[502]``), and the flow's hold
       agrees with sign-off within 1 ps.
   * - setup margins of both levels
     - 10 and 5 ps
     - unchanged
     - sign-off reads setup at SS 5.1 ps (lane) and 20.7 ps (top) better than
       the flow, so the flow's margins are already kept.

Neither change clears the ``shift`` misses of flat timing, where the top's own
registers lose about 30 ps against the lanes' mean arrival. That needs the
top's registers brought level with the lanes' on the tree, or hold repair
against the flat mean, and is left open.

Release 1.1: the flow's reports one corner a session
----------------------------------------------------

The top's final reports now come from ``flow/adapt_top/report.tcl``, one
session for each corner, as sign-off times them. On the layout of the
release 1.1 commit, against a ``signoff run --only slack`` on the same
layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow's report
     - Sign-off
     - Gap
   * - setup, ``func``, SS
     - +39.4 (``u_step_schedule.elapsed[81]`` to itself)
     - +54.9 (``u_lane7/tbl_rdata[6]`` to ``u_table_access.read_data[6]``)
     - +15.5
   * - hold, ``func``, FF
     - +9.1 (``u_table_access.tbl_wdata[21]`` to ``tbl_wdata[19]``)
     - +6.7 (``u_register_file.gear_setting[188]`` to ``product_start[5]/SI``)
     - -2.4

The 50 ps that the two-corner session lost on ``cfg_clk`` paths is gone: on
``u_table_access.read_data[6]`` the flow reads +57.4 ps and sign-off +54.9 ps.
The setup gap that is left is the two timers, not the corners or the
extraction. On the flow's own SPEF, sign-off's timer reads the flow's worst
path at +55.4 ps where the layout tool reads +39.4 ps, and 15.2 of the 16 ps
sit in two cells, an ``OA332x1_ASAP7_75t_R`` (75.9 ps against 64.6 ps) and an
``AO332x1_ASAP7_75t_L`` (41.8 ps against 37.8 ps). The two timers choose
differently among the kit's state-dependent arcs of these cells, as they do
for the fastest arc of an ``AO332x1`` on a hold path (runs/view_accuracy.rst).
The flow's reading is the more pessimistic one, so its setup margin is kept.
On sign-off's SPEF, sign-off's timer reads the same path at +62.7 ps, so the
two extractions differ by 7.3 ps there and by 2.9 ps on sign-off's worst
path.

What was not checked
--------------------

The replays are not the layout tool's own timing: they read the database
that sign-off exported and run in openroad, and they differ from the flow's
report by 0.8 ps on the lane's worst hold path. The proposed targets were not
tried in a layout run. Flat timing was read at SS and FF only, and the top's
sign-off figures come from its second whole run, whose timing audits ran past
their time-out (``runs/top_signoff_second_full.rst``).
