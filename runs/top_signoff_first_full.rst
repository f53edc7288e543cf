Top: first whole sign-off run
=============================

The first clean route of the top (commit 10c61d9, before the ECO stage)
went through a whole sign-off run with the lane's routed views:

.. code-block:: text

   signoff run -j 4 signoff/adapt_top.toml --out build/signoff-full/adapt_top

The audits of the clocks check took about an hour for each mode at SS, one
port at a time over the 8,000 sample and update ports, so we stopped the run
after 93 minutes, with the ``mbist`` audit and 55 of the 180 DRC windows still
running. There is therefore no ``report.json`` and no verdict for clocks, DRC
and levels from this run.

What passed
-----------

Placement, size, structure, design, grid, LVS (the metal traced to the cells'
pins, the lanes as blocks), crossings, macros, bench, coverage, parasitics,
corners, routing, antennas, power and the gate-level runs on the final
netlists, memory BIST and the TAP access among them. Setup met in every mode
and corner, and so did hold in ``func`` and ``mbist``. These checks failed
only on their pending rows from the unrouted top, which the run then asked to
remove.

What failed
-----------

.. code-block:: text

   OPEN  equiv   fail macros: 32 of 5712 macro inputs differ from the synthesised netlist:
                 u_lane7/scan_in[0], u_lane7/scan_in[1], ...
   OPEN  rtl     error registers: 7 of 6492 registers' next states are undecided, with
                 differences elsewhere: u_step_schedule.current_gear[0], ...
   OPEN  electrical  fail slew/func/SS: 4 pins over; worst
                 u_clock_reset.u_cfg_gate_registers.u_icg/SE 0.5181 ns (at most 0.32)
                 fail port_buffers: 38 ports meet logic with no buffer or pad between:
                 scan_out[0], ...
   OPEN  slack   fail hold/shift/SS: -0.014305 ns, scan_in[34] to
                 u_lane_statistics1.counter[252]$_DFF_P_/SI; 1 of 24981 endpoints miss
   OPEN  ir      fail drop/VDD: 2.9494 % (at most 1.6), 20.6 mV at u_lane7
                 fail drop/VSS: 2.922 % (at most 1.6), 20.5 mV at u_lane3

Causes and fixes
----------------

*Scan inputs in the comparisons.* The scan inputs reach the lanes through
AND gates with ``test_mode``, which the placement adds and the synthesized
netlist does not have. In functional mode ``scan_en`` and the scan inputs
are 0, so the configuration now holds both there. With that, ``--only
equiv,rtl`` on the same layout passed, the undecided ``current_gear``
registers included.

*Test control slew.* The clock stage moves the clock gates beside their
registers, and four gates' SE pins then lay bands away from the ``scan_en``
tree buffer that drove them, one 180 um away. The new ECO stage
(``flow/adapt_top/eco.tcl``) joins each load to the buffer of its own band
again.

*Scan output ports.* The ``test_mode`` gates at the scan outputs drove their
ports directly. The ECO puts a buffer beside each port.

*Shift-mode hold.* No repair had seen the scan input paths, because the
functional constraints hold ``scan_en`` and ``test_mode`` at 0. Under the
shift constraints ``repair_timing -hold`` padded 1,437 paths for the one
miss, so the ECO puts delay buffers in front of that pin alone (two, which
leave 3.2 ps of hold).

The ECO touched 40 cells and 85 nets, routed clean, and left the timing as it
was:

.. list-table::
   :header-rows: 1

   * - Figure (flow, extracted wires)
     - Before the ECO
     - After the ECO
   * - setup, ``func``, SS (ps)
     - +55.5
     - +55.5
   * - hold, ``func``, FF (ps)
     - +10.1
     - +10.1
   * - slew violators, ``func``
     - 2 (SE pins of two clock gates)
     - 0
   * - router violations
     - 0
     - 0

*Drop.* The top draws 640 mW at the virus workload: 15.9 mW of its own and
78.0 mW for each lane, as the lane's run gave. 56.6 mW of each lane's figure
are its macros, because the platform's register-file view charges 1.345 pJ on
every edge of both clock pins (5.7 mW a macro), and the limits add the
specification's 1.2 mW a macro on top. The specification takes 1.2 mW a macro
for this analysis, so sign-off now reads a copy of that view with its
internal energy set to zero (``scripts/macro_view.py``), and the lane is run
again first. The top grid itself is unchanged; at the planned power of about
35 mW a lane, the grid-only analysis gave 0.75% at the lane pins.

DRC, as far as it ran
---------------------

The 125 windows that had finished hold markers of the classes that the lane's
own run also showed, which its DRC check passed (``V2.M3.AUX.2`` to
``V5.M6.AUX.2``, ``LIG.S.4-5``, ``M4.S.5``, ``M5.S.5``, ``GATE.S.1`` and
others), and the same via-width class on the top's own straps
(``V6.M7.AUX.2``, ``V7.M8.AUX.2``). Classes seen only here are ``V1.S.4``
(68 markers, all in the top's rows), ``M5.W.5`` and ``M6.W.5`` (2 each) and
``LIG.SDT.S.8`` (1). Whether the check accepts them is not known from this
run.

Own checks on this layout
-------------------------

.. code-block:: text

   PASS flat-timing SS: setup WNS 34.7 ps, hold WNS 18.2 ps
   FAIL flat-timing FF: setup WNS 270.6 ps, hold WNS -1.1 ps (1 endpoint)
   FAIL skew hierarchy SS: 103.5 ps worst (SS core_clk 103.5 ps over 34529 registers), at most 100 ps
   PASS skew hierarchy FF: 66.1 ps worst
   FAIL ir-clock buffers: 3.46% of 0.7 V at virus power, lane 0.51% + top 2.95%

The flat hold miss is a sample input into ``u_lane0``'s sample register,
timed from a register in ``u_lane4``: the two lanes' clock paths part at the
trunk's middle buffer, and 5% OCV on both sides takes about 20 ps there,
which timing on the lane's views does not see. The skew runs from
``u_lane7``'s earliest arbiter registers (496.9 ps) to the top's table access
registers (600.3 ps). A trial with the top's registers 35 ps instead of 40 ps
after the lanes gave the same 103.5 ps, because the lane pins themselves
spread over 16 ps after routing (325.9 to 341.9 ps at SS), and the top's
latest registers, those of the table access unit, arrive 21 ps after the
mean of the top's registers.
