Adaptation engine: implementation plan
======================================

The adaptation engine sits beside the Volterra equalizer of an eight-lane
1.6T PAM4 DSP. Each lane equalizes 100 symbols per cycle with taps that depend
on the decision pattern around each symbol. The engine adapts those taps by
sign-error LMS from a subsampled stream of four target symbols per lane and
cycle, and streams every tap group that it writes back to the equalizer. It is
built in ASAP7 and closed at 1.0625 GHz (0.941 ns, the line rate of
106.25 GBd over 100) at SS, 0.63 V and 100 C.

The ports, registers and arithmetic are specified in :doc:`interface`. This
document gives the structure, the clocking, the budgets and the physical
plan. Floorplan and power grid details are in :doc:`floorplan` and the timing
constraints in :doc:`constraints`.

Structure
---------

The design has two levels. ``adapt_lane`` is one lane and is hardened once,
then placed eight times in ``adapt_top`` (``u_lane0`` to ``u_lane7``). Every lane
is independent, so the top only distributes configuration and collects
statistics. Sample and update buses pass straight through the top to the
lanes, with a buffer at each port and no register.

.. list-table:: Lane units
   :header-rows: 1

   * - Unit
     - Stage
     - Work
   * - sample register
     - S0
     - captures the sample port and the step settings at the west edge
   * - error and context
     - S1
     - error sign against the adapted level of ``d_cur``, 6-bit context, level
       update, statistics events
   * - bank arbiter (8)
     - S2
     - rotating-priority grant of one symbol, or the table access that steals
       the slot, and the read address
   * - regressor select
     - S2
     - linear span and product span per symbol
   * - gradient (8)
     - S3
     - four sign-flipped samples (banks 0 to 3) or four 7x7 products (banks 4
       to 7), shifted by the step size
   * - update stage (8)
     - S4, S5
     - forwarding, 16-bit saturating add, write-back, macro write, update
       port slot
   * - bank memory (8)
     - S3, S5
     - one ``fakeregfile_64x64`` with the BIST input mux
   * - BIST compare (8)
     - 
     - compare and sticky fail bit per bank
   * - table port
     - S2 to S5
     - one table read or write at a time

.. list-table:: Top units
   :header-rows: 1

   * - Unit
     - Clock
     - Work
   * - AXI4-Lite slave and registers
     - ``cfg_clk``
     - 32-bit data, 16-bit address, one outstanding access per direction
   * - table access
     - ``cfg_clk`` to ``core_clk``
     - address, data and command registers, one request at a time to a lane
   * - error statistics
     - ``core_clk``
     - 64 counters of 32 bits with shadow copies
   * - step-size schedules
     - ``core_clk``
     - four gears per lane
   * - memory BIST controller
     - ``core_clk``
     - March C- on all 64 macros at once
   * - test access port
     - ``tck``
     - IEEE 1149.1 with IDCODE, BIST start and BIST status
   * - clock and reset
     - all
     - cfg phase register and clock gates, reset synchronizers

Lane datapath
-------------

A symbol takes six register stages from the west pin to the east pin (S0 to
S5), which is two under the limit of eight cycles. The hard part of the lane
is the read-modify-write of the tap groups. A group updated in consecutive
cycles must see its own result, and the macro is read in S3 but written only
at the end of S5. We therefore keep the last written group in the write-back
register (one ahead) and in a copy register (two ahead) and forward from them,
youngest first. The address compares are made in S3 and registered, so S4
holds only the macro's clock-to-output, a 3:1 select, the 16-bit add and the
saturation. The write-back register, the select, the adder and the saturation
form a loop of one cycle, which sets the lane's clock.

With every symbol valid and no table access, each of the eight banks commits
one group of four taps per cycle, which is the 32 tap updates per lane and
cycle that the equalizer needs. ``NUM_BANKS`` can be set from 4 to 8 (below 8
every bank is a 128-word macro with two groups), but 32 updates per cycle and
the 64 macros of the plan need 8, so the product uses 8.

Clocks
------

``core_clk`` clocks the lanes and most of the top. ``cfg_clk`` is the same
clock passed on every second edge by clock gates placed beside the
configuration registers. The chip's clock controller owns the divider and
gives its phase on ``cfg_clk_en``, one core cycle before each cfg edge. We
capture that port in an ordinary flop and keep a divide-by-two register that
toggles every core cycle and is realigned by the flop when the two disagree.
The gates take their enable from that register, so a stuck or missing phase
input can never clock the cfg domain faster than half rate. Because both
clocks share the tree, paths between them are timed as synchronous paths and
carry no synchronizer.

``tck`` is asynchronous. Its only crossings into the core domain are the BIST
request and its acknowledge, each through a two-flop synchronizer, and the
BIST fail bits. Those change only at the end of a run, after the synchronized
done bit has been low for the whole run, and a core reset leaves them alone.

.. list-table:: Timing budgets
   :header-rows: 1

   * - Path
     - Budget
   * - sample pin to S0 register
     - 941 - 380 - 30 = 531 ps, less setup
   * - update register to pin
     - 941 - 470 - 30 = 441 ps
   * - AXI pin to cfg register and back
     - 1,882 - 850 - 30 = 1,002 ps
   * - macro read to write-back
     - 240 ps macro (218 ps derated by 10%), then select, add and saturate
   * - read-modify-write loop
     - one core cycle, about 880 ps after uncertainty and derate

Margins
-------

The clock tree puts the top's registers 40 ps after the lanes' mean register
arrival. The skew through the hierarchy must stay within 100 ps, and the lag
buys hold on the sample inputs, which cross from the top's clock tree into a
lane's (see :doc:`floorplan`). Beyond the uncertainty, the layout stages keep
the margins below. Their reasons come from the gap between the flow's timing
and sign-off's (run record: flat timing in every mode, and the flow against
sign-off).

.. list-table::
   :header-rows: 1

   * - Check
     - Where
     - Margin
     - Reason
   * - setup
     - both levels
     - 10 ps at the clock stage, 5 ps at the route stage
     - sign-off reads setup at SS 5 ps (lane) and 21 ps (top) better than
       the flow
   * - hold
     - both levels
     - 10 ps, 5 ps at the top's route stage
     - sign-off reads hold in ``func`` at most 0.5 ps worse than the flow
   * - hold, lane sample inputs
     - lane, every stage
     - early input delay of -15 ps
     - flat timing reads them up to 15 ps worse than the lane alone,
       because launch and capture run on two lanes' clock paths
   * - hold, top sample inputs
     - top, clock stage
     - 20 ps at FF, by hold buffers in place of port buffers
     - the lanes' timing views read these paths about 15 ps better than
       flat timing
   * - hold in ``shift``
     - top, ECO
     - 8 ps at FF
     - sign-off reads it up to 2.9 ps worse than the flow
   * - hold in ``shift``, AXI and scan inputs
     - top, ECO, after the port buffers
     - 28 ps at FF
     - flat timing reads them 17 ps worse than the top alone, because the
       mean clock arrival it takes counts the lanes' registers, which run
       40 ps before the top's

The static drop at virus power may be 2.4% of the supply per rail, and 1.6%
at clock buffers (3% and 2% at 1.25 times). The two levels' drops add, so
the limits are shared out. A lane takes 0.8% of the whole budget and 0.5% of
the clock buffers' budget. The top grid takes 1.6% at its own cells and 1.1%
at every lane supply pin, because every lane pin feeds clock buffers. The grid
that meets these shares is described in :doc:`floorplan`.

Resets and modes
----------------

Each of the three resets acts on its own domain, and the specification says
what each does alone. The core and cfg resets are synchronized so that they
both assert and release on a clock edge, because every flop behind them has a
synchronous reset (ASAP7's scan flops have no reset pin). The pin clears a
flop pair asynchronously, so a pulse of any length is caught, and two plain
flops behind that pair give the synchronous reset. The pair's output, which
is asserted at once, only forces the AXI ready and valid outputs low. ``trst_n`` clears the TAP directly.

The three modes are ``func``, ``shift`` (scan load and unload at 100 MHz,
``test_mode`` high, clock gates transparent) and ``mbist`` (macro inputs from
the BIST controller). ``scan_en`` is 0 in ``func`` and ``mbist``.

Test
----

Every functional flop is replaced by a scan flop after the floorplan, and the
chains are stitched by location after global placement: four per lane and six
in the top, each at most about 1,200 flops. Reset synchronizers, crossing
synchronizers, the TAP, the clock gates and the spare flops are not scanned,
and no chain ends on a synchronizer's first stage. Memory BIST runs March C- on all macros at
once, from the TAP or from an AXI register.

Size
----

.. list-table::
   :header-rows: 1

   * - Level
     - Instances as placed (estimate)
     - Macros
   * - ``adapt_lane``
     - 24,000
     - 8
   * - ``adapt_top``, own logic
     - 36,000 (first planned at 12,000), plus about 8,000 port buffers
     - 8 lanes
   * - all levels
     - about 236,000 with the port buffers
     - 64

Instances are counted as placed, after repair and clock tree, without fill,
tap and decap cells, by ``make count``. The spare cells, about 1% of each
level, come on top and are counted beside. The lane came out at its estimate
(17,854 cells synthesized, 23,382 as routed) with ``NUM_BANKS`` at 8, the
value nearest the plan, so that value stays. Fewer banks would only take the
count further below the estimate, and would miss the 32 updates per cycle. The top's own logic did not.
It synthesizes to about 22,500 cells, because the specification's statistics
(64 counters of 32 bits with their shadow copies) and step-size schedules (32
gear registers of 32 bits) are about 5,100 flops, which the first estimate
had no line for. Placement then adds about 13,000 repeaters and hold buffers
on the configuration, table and BIST buses that run from the north strip to
all eight lanes over up to 480 um. The estimate was therefore corrected to
36,000 as placed, since the count stays off the first figure with
``NUM_BANKS`` at 8, and nothing was added or removed to meet either figure.

RTL freeze
----------

The RTL is frozen at commit 5db4610, the last change to ``rtl/``, in which
the ID register came to report ``NUM_BANKS`` after the 4-bank testbench build
failed on it. The change before it grouped the statistics by lane and
registered the AXI read, which the top's first placement called for. The
lane's whole sign-off run, the lane's routing and the top's placement and
clock tree called for no further change. From here
on, an RTL change needs a reason from a report, a review or a failing test.

Release 1.4 takes one change into the sources, the zero-error rule of the
error unit (``lane_error_context``), which release 1.3 had made as a signed-off
ECO on release 1.2's layout (runs/release_1_3_eco.rst). Its patches were applied
to the RTL, the testbench and the model as they stood, and the model wrote the
vectors again. The rule needed a new layout to come into the base from which
later ECOs start. Four repairs, each with a failing test, came into the same
layout: the BIST address counter covers the 128-word macros of builds with 4
to 7 banks, the reset synchronizers catch a pulse of any length, the update
stage drops operations granted during a BIST, and the BIST fail copy is kept
through a core reset for the TAP. Nothing else in the RTL changed.

.. list-table:: Outlines at the freeze
   :header-rows: 1

   * - Level
     - Die and core (um)
     - Utilization at the floorplan
   * - ``adapt_lane``
     - 170.64 x 51.84, core equal to the die
     - 53.0% (cells after the scan swap, taps and macros)
   * - ``adapt_top``
     - 179.28 x 496.8, core equal to the die
     - lanes stacked with 8.64 um channels and 4.32 um margins

Functional changes after release
--------------------------------

A released layout is changed in function by an ECO on its routed databases.
The released RTL, testbench, vectors and flow scripts stay as they are, so
make rebuilds the release exactly, and ``runs/release_1_4_layouts.sha256``
holds the digests of both levels' final DEFs, which the ECO checks first.
The change goes into ``eco/`` as patches, which make applies to a copy of
the sources, and the patched model writes that copy's vectors again. The
lane's ECO stage (``flow/adapt_lane/eco.tcl``) synthesizes the patched RTL,
replaces the cones of the changed registers on the routed lane, places the
new cells in free sites with every old cell locked, repairs only new cells
and routes the touched nets again. Each level has its own sign-off
configuration (``signoff/*_eco.toml``) with the same limits, a frozen-layout
table against the released lane and goals planned from the cones, which the
change brings with it. The top keeps the released layout and reads the ECO
lane's views and GDS.

Release 1.3 was the first such change, the zero-error rule of the error unit
(runs/release_1_3_eco.rst), and release 1.4 took it into the sources. Release
1.4 carries spare cells in both levels (:doc:`floorplan`, spare cells), so
the next change can be made in the metal layers alone, with the base layers
kept.
