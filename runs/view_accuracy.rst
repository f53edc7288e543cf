Timing views against the levels they stand for
==============================================

Release 1.0 reported that the lane's FF timing view gave ``u_lane1`` output
``tbl_rdata[35]`` a clock-to-output arc of 167.0 ps where the lane's own cells,
read flat, took 154.9 ps, and the top's ECO padded every top register fed
from a lane by 30 ps to cover it (runs/top_flat_hold.rst). We read the path
again step by step, on the layout of commit 1e3f367 and sign-off's
extraction of both levels, in three sessions at FF.

.. list-table:: ``u_lane1`` to ``tbl_rdata[35]`` at FF, falling output, derated, in ps
   :header-rows: 1

   * - Session
     - Clock slew at the lane
     - Load on the lane's output
     - Lane clock pin to output pin
     - ``clock_lane1`` output to ``_28674_/C2``
   * - top on the lanes' views (sign-off's session)
     - 7.9
     - 6.91 fF
     - 166.6 (the view's arc)
     - 169.4
   * - lane alone, views SDC, clock slew and load set as above
     - 7.9
     - 6.23 fF and the lane's own wire
     - 167.4
     -
   * - flat, each lane's SPEF read under its instance path (release 1.0)
     - 4.9
     - 0.45 fF
     -
     - 153.7
   * - flat, one stitched SPEF (release 1.1)
     - 10.8
     - 6.85 fF
     -
     - 168.0

So the view was right to within about 1 ps, and the flat check was wrong. Read
with ``read_spef -path`` per lane, a net that crosses a lane's edge could be
annotated from neither file, because its pin on the lane is a hierarchical
pin without a leaf cell. 4,033 drivers were left without parasitics and
5,695 with part of them, among them every lane output and the top's
``clock_lane*`` buffers. ``u_lane1``'s output buffer then drove 0.45 fF
instead of 6.85 fF and switched 7 ps faster, and the top's first gate saw a
5 ps edge instead of 23 ps and was 4 ps faster again. The clock into the
lane lost its wire as well, so the lane's first clock buffer saw a sharper
edge than it does.

The view's dependence on the clock-pin slew is real and is the lane's own:
the lane timed alone at FF reads 162.2, 167.8 and 172.5 ps to
``tbl_rdata[35]`` at 0, 20 and 40 ps of slew at its clock port, because its
first clock buffer (``clkbuf_0_core_clk``, a BUFx24) takes 20.3 ps at 0 ps and
25.9 ps at 20 ps. Release 1.0's record compared the lane's tree behind a flat
edge of 4.9 ps with the view at 0 to 40 ps, which made the tree look
insensitive to slew.

Fix
---

* ``scripts/checks/stitch_spef.py`` joins the top's and the lanes' halves of
  every net across a lane's edge into one SPEF of the flat design, with the
  lane's pin as an internal node. Flat timing and the hierarchy skew link
  the design flat and read that file (commit 9d6b439). Only 265 drivers are
  left unannotated, all of them tie cells and unread ports without wires.
* The views are written as before. Nothing in how they are written needed
  a change.
* The top's ECO no longer pads lane outputs (commit b71a663).
* ``make check-views`` compares every input and output arc of both levels'
  views with the level's own netlist and SPEF (doc/checks.rst).

Arcs after the fix
------------------

``make check-views`` on the layout of the release 1.1 commit, each slack in ps
with zero port delays against the ideal clock edge, at the clock-pin slew
(7.5 to 8.6 ps at FF, 14.0 to 15.5 ps at SS) and loads that the routed top
gives each lane. Setup and hold are given for the rising and the falling
edge of the port, the level first and the view second.

.. list-table::
   :header-rows: 1

   * - Corner
     - Port
     - Setup rise
     - Setup fall
     - Hold rise
     - Hold fall
   * - FF
     - ``u_lane1`` ``tbl_rdata[35]`` (output)
     - 742.66 / 742.60
     - 744.05 / 743.97
     - 170.24 / 170.02
     - 168.94 / 168.74
   * - FF
     - ``u_lane0`` ``upd_taps[0]`` (output)
     - 684.35 / 684.33
     - 681.94 / 681.79
     - 220.56 / 220.26
     - 222.81 / 222.65
   * - FF
     - ``u_lane0`` ``smp_window[0]`` (input)
     - 946.87 / 946.89
     - 950.41 / 950.43
     - -47.93 / -47.94
     - -56.77 / -56.77
   * - FF
     - ``u_lane3`` ``tbl_valid`` (input)
     - 876.04 / 876.05
     - 871.29 / 871.30
     - -67.66 / -67.66
     - -64.54 / -64.54
   * - SS
     - ``u_lane1`` ``tbl_rdata[35]`` (output)
     - 534.83 / 534.55
     - 551.10 / 550.75
     - 345.87 / 345.71
     - 331.83 / 331.73
   * - SS
     - ``u_lane0`` ``upd_taps[0]`` (output)
     - 451.95 / 451.77
     - 461.72 / 461.29
     - 417.98 / 417.69
     - 409.59 / 409.55
   * - SS
     - ``u_lane0`` ``smp_window[0]`` (input)
     - 917.87 / 917.94
     - 911.03 / 911.10
     - -50.06 / -50.12
     - -54.16 / -54.22
   * - SS
     - ``u_lane3`` ``tbl_valid`` (input)
     - 815.09 / 815.12
     - 806.26 / 806.33
     - -106.58 / -106.66
     - -88.60 / -88.68

Over all 37,728 arcs of the lane (eight instances) and 31,688 of the top, the
worst view is 0.78 ps optimistic and 5.72 ps pessimistic:

.. code-block:: text

   PASS views layout: adapt_lane SS: 37728 arcs, most optimistic +0.78 ps at u_lane6/scan_in[3] (input) setup rise (limit 3), most pessimistic +0.62 ps at u_lane1/upd_taps[185] (output) setup fall (limit 10)
   PASS views layout: adapt_lane FF: 37728 arcs, most optimistic +0.73 ps at u_lane6/scan_in[0] (input) setup rise (limit 3), most pessimistic +0.34 ps at u_lane1/bist_fail[2] (output) hold fall (limit 10)
   PASS views handoff: adapt_top SS: 31688 arcs, most optimistic +0.16 ps at chip/axi_araddr[14] (input) hold fall (limit 3), most pessimistic +5.72 ps at chip/axi_awvalid (input) hold fall (limit 10)
   PASS views handoff: adapt_top FF: 31688 arcs, most optimistic +0.15 ps at chip/axi_rready (input) hold fall (limit 3), most pessimistic +0.62 ps at chip/axi_rdata[24] (output) hold rise (limit 10)

Given the lane's slow view as its fast one, the check fails, as it must:
``FAIL views: adapt_lane FF: 37728 arcs, most optimistic +217.93 ps at
u_lane3/upd_context[27] (output) hold rise``.

Sign-off's timer against the layout tool's
------------------------------------------

The check first timed the levels in sign-off's timer and the views in the
layout tool that writes them. The lane passed that way too (at most 1.07 ps
optimistic and 6.02 ps pessimistic), but the top's SS view read four AXI
read-address inputs up to 17.4 ps more pessimistic than the top itself
(``axi_araddr[9]``, hold, falling edge, on the layout of commit b71a663).
Both timers read the same netlist and SPEF. The whole difference sits in one
cell: the two timers give ``_30389_`` (``AO332x1_ASAP7_75t_R``) a fastest
falling arc of 18.7 ps and 35.4 ps, because they choose differently among the
kit's state-dependent arcs of that cell. Timed in the layout tool, the top
matches its view within 5.75 ps on every arc. The check now runs in the
layout tool, so that it measures the views alone. The chip should know that
sign-off's timer reads those few AXI hold paths up to 17 ps better than the
views do.

What was not checked
--------------------

The typical corner's views are not compared. The top's inputs that carry no
arc of their own (the clocks, ``core_rst_n``, ``cfg_rst_n``, ``trst_n``,
``scan_en`` and ``test_mode``) are left out, and the lane's ``bist_address[6]``
reaches no register. The top's view is compared at the slews that its own
constraints give its inputs (a ``BUFx4`` driver) and at 4 fF on every output,
not at a chip's real conditions.
