Top: hold read flat, in every mode
==================================

Flat timing in every mode (runs/timing_correlation.rst) found two kinds of
hold miss on the layout of commit bdee479, both on paths that start at a
port:

.. code-block:: text

   FAIL flat-timing FF func:  hold -1.0 ps (1 endpoint), smp_window[502] to u_lane0/u_sample.s0_window[502]/D
   FAIL flat-timing SS shift: hold -28.8 ps (67 endpoints), axi_wdata[25] to u_axi_slave.data_register[25]/D
   FAIL flat-timing FF shift: hold -28.1 ps (196 endpoints), scan_en to u_lane_statistics0.counter[195]/SE

A port delay is taken against the mean clock arrival over the registers that
the timer sees. Flat, that mean counts the lanes' 29,456 registers; on the
lanes' views, as in the flow and in sign-off, it counts only the top's own
5,073. The top's registers are clocked after the lanes' (40 ps by design, 61 ps
as built then), so flat timing launches every port earlier than the top alone
does, and a path into a top register loses about that much hold. A sample
input is captured in a lane, on another lane's clock path than the register
that sets the reference, and loses up to 15 ps to OCV.

Fixes
-----

* The lane's flow repairs the sample inputs' hold against an early input
  delay of -15 ps (commit f339d28).
* The top's branches are aimed at the mean lane pin with the flat lane
  latency, so that the top's registers run 40 ps after the lanes' and not 61
  (commit 3f8213c, runs/top_skew.rst).
* The top's ECO pads the AXI and scan inputs after their port buffers until
  their shift-mode hold in the ECO session is over the 8 ps target by what
  flat timing was seen to lose: 20 ps for the AXI inputs (commit 8d6c91e) and
  34 ps for the scan inputs (commit 33c5d19).

Two other attempts failed. With the top's registers 10 ps after the lanes'
instead of 40, the AXI inputs missed setup by 117.5 ps at global route, and
the run was stopped there. Padding every AXI and scan input by 34 ps put
three buffers on most AXI inputs and broke their functional setup (-4.2 ps at
SS), so the AXI inputs take 20 ps.

.. list-table:: Flat hold at FF, on the flow's parasitics
   :header-rows: 1

   * - Layout
     - ``func``
     - ``shift``
   * - commit bdee479 (sign-off's parasitics)
     - -1.0 ps, 1 endpoint
     - -28.1 ps, 196 endpoints
   * - commit 3f8213c
     - +8.0 ps
     - -9.0 ps, 112 endpoints, all behind AXI inputs
   * - commit 8d6c91e
     - +8.0 ps
     - -1.3 ps, 5 endpoints, ``scan_en`` to ``SE`` pins

   * - commit a229f3c, release run (sign-off's parasitics)
     - -0.05 ps, 1 endpoint, ``u_lane1`` table read register to
       ``u_table_access.read_data[35]`` on ``cfg_clk``
     - -0.05 ps, the same endpoint

In the release 1.0 run (runs/release_1_0_signoff.rst) every AXI, scan and sample input
passes flat, and SS passes in every mode (setup +25.1 ps, hold +21.2 ps). The
one miss left at FF is of a third kind: a lane output captured by a top
register behind the configuration clock gates. The top's hold repair keeps
10 ps on the lanes' views there, and OCV on the two unshared clock branches
takes about as much when the hierarchy is read flat. The next section finds
a different cause and closes it.

Lane outputs into top registers
-------------------------------

The release layout was rebuilt from an empty build folder at commit 991a173
(its lane sign-off slack matched the release run to the figure: setup
+14.2 ps, hold +8.0 ps). Timed at FF, the path into
``u_table_access.read_data[35]`` reads:

.. list-table::
   :header-rows: 1

   * - Session
     - ``u_lane1`` clock pin to ``tbl_rdata[35]``
     - arrival at the D pin
     - hold
   * - top's ECO session, lanes' timing views, flow's extraction
     - 167.0 ps (one arc)
     - 384.1 ps
     - +29.1 ps
   * - flat, flow's extraction
     - 154.9 ps (tree 82.7, register 38.4, output 33.8)
     - 364.2 ps
     - +9.2 ps
   * - flat, sign-off's extraction (release run)
     -
     -
     - -0.05 ps

The capture side is the same in both sessions (355.0 ps required). The lane's
FF view gives its output arc 12 ps more than the lane's own cells read flat,
and a slower output edge, after which the top's first gate takes 18.2 ps
instead of 12.1. So the top's repair, which sees the views, thinks it has 29
ps where flat timing sees 9, and 0 on sign-off's faster FF extraction. The
clock branches are not the cause: the clock reconvergence credit and both
clock paths are equal in the two sessions.

The views are written one corner a session from an SDC without driving
cells. Their arcs are tables over the slew at the lane's clock pin, and that
is where the FF arc grows: for ``tbl_rdata[35]`` at the smallest load, the
min fall arc reads 164.6 ps at 0 ps of clock slew, 170.5 ps at 20 ps and
175.4 ps at 40 ps. The lane's own tree hardly sees that slew: from the
lane's clock pin to the register's clock pin took 83.8 ps in the lane alone,
timed at FF from an ideal edge at the pin (the views' SDC and extraction),
and 82.7 ps read flat behind the top's ``clock_lane1`` buffer. So the view makes
each output arc depend on the clock slew at the pin far more than the lane's
tree does. The fix is
at the top, where the difference lands: the ECO stage now
puts delay buffers in front of every top register input whose hold path
leaves a lane, until its hold in the ECO session is 30 ps over the 8 ps
endpoint target, and leaves alone any endpoint with under 60 ps of setup at
SS (none was). The 30 ps is the gap above (29.1 ps in the ECO session
against -0.05 ps flat on sign-off's extraction).

On the rebuilt layout the ECO put 33 delay buffers on 32 endpoints: 17 of
``u_table_access.read_data`` (cfg_clk), 12 statistics event registers and 3
BIST fail copies (core_clk). Timed with a ``--only slack`` sign-off run's
extraction of both levels:

.. code-block:: text

   sign-off slack (top, lanes' views): setup +48.5 ps, hold +6.6 ps, 72 of 72 items
   PASS flat-timing FF func:  hold WNS 6.6 ps, u_register_file.gear_setting[188] to u_register_file.product_start[5]/SI
   PASS flat-timing FF mbist: hold WNS 6.6 ps, the same path
   PASS flat-timing FF shift: hold WNS 3.2 ps, axi_wdata[3] to u_register_file.adapt_enable[3]/D

The worst flat paths are now inside the top, and no path from a lane is
among them. The clean run at commit 1e3f367 (runs/clean_signoff.rst) rebuilt the same
final DEF from an empty build folder, and flat timing on its whole sign-off
runs gave the same figures: FF hold +6.6 ps (``func``, ``mbist``) and
+3.2 ps (``shift``), SS hold +21.2 ps in every mode.

Release 1.1: flat timing mended, offsets removed
------------------------------------------------

The 30 ps on lane outputs, the 20 and 34 ps on the AXI and scan inputs and
the six fixed pads on ``scan_en`` all stood in for faults that turned out to
lie in flat timing or in the ECO session, not in the design:

* flat timing left every net across a lane's edge without wires, which made
  lane outputs look 12 to 15 ps faster than they are (runs/view_accuracy.rst);
* flat timing took the port delays against the mean over every register,
  lanes included, 40 ps before the top's own registers that sign-off and
  the flow count from (doc/constraints.rst);
* the ECO session kept the functional case value 0 on ``scan_en`` when it
  read the shift constraints, so it saw no path from ``scan_en``.

With those mended (commits 9d6b439, b71a663, 0e0a76b, c53dc4b), the ECO pads
the AXI and scan port nets to the 8 ps target alone. ``scan_en`` read
-43.0 ps in the session and took four buffers, and the port nets took 54
buffers in all. No register fed from a lane is padded. On the rebuilt layout
(commit 6f007b1, the flow's extraction), flat timing and a ``signoff run
--only slack`` read:

.. list-table:: Before (clean run, commit 1e3f367, sign-off's extraction) and after
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - flat, ``func`` and ``mbist``, SS: setup, hold
     - +25.1 ps, +21.2 ps
     - +17.5 ps, +21.1 ps
   * - flat, ``func``, FF: hold
     - +6.6 ps
     - +9.0 ps
   * - flat, ``shift``, SS: setup, hold
     - +502.3 ps, +21.2 ps
     - +237.0 ps (``scan_en`` into a lane), +21.1 ps
   * - flat, ``shift``, FF: hold
     - +3.2 ps (``axi_wdata[3]``)
     - +9.0 ps (inside ``u_lane7``)
   * - sign-off, top on the lanes' views: setup, hold
     - +48.5 ps, +6.6 ps
     - +54.9 ps, +6.7 ps
   * - delay buffers of the ECO
     - 164 on port nets (with the margins) and 33 on lane outputs
     - 54 on port nets

The worst flat hold paths now lie inside the lanes and the top, and none of
them crosses a lane's edge. Flat setup at SS reads 7.6 ps less than before,
on a path inside ``u_lane0`` (bank 2's write-back), because these figures
are on the flow's extraction rather than sign-off's.
