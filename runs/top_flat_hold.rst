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

In the release run (runs/clean_signoff.rst) every AXI, scan and sample input
passes flat, and SS passes in every mode (setup +25.1 ps, hold +21.2 ps). The
one miss left at FF is of a third kind: a lane output captured by a top
register behind the configuration clock gates. The top's hold repair keeps
10 ps on the lanes' views there, and OCV on the two unshared clock branches
takes about as much when the hierarchy is read flat. A larger hold margin on
the lanes' outputs into the top, or one delay buffer at that endpoint by the
ECO, would close it; neither was run.
