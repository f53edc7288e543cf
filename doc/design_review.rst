Design review
=============

The plan was reviewed twice before the RTL was written, each time against the
requirements and the plan alone. Each finding below is a case that fails on
the plan as it was, with its fix and the test or run that covers it. A test
named ``+test=NAME`` is a run of the top-level testbench.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A one-cycle table response from the core falls between two cfg edges and
       is never seen, so an access of even round-trip latency hangs. A cfg go
       bit seen on two core edges starts the write twice.
     - medium
     - Core-to-cfg events are held until acknowledged. The core takes a cfg
       request only in the core cycle after a cfg edge. A request therefore
       always starts at a cfg edge, and the lane's response, six core cycles
       later, is held until the cfg side has seen it.
     - ``+test=table``: back-to-back table round trips, each write seen
       exactly once on the update port
   * - R2
     - One clock gate at the root of the cfg branch sees ``cfg_clk_en`` about
       400 ps early and misses setup at SS.
     - high
     - ``cfg_clk_en`` is captured by a port flop. A divide-by-two register,
       realigned by it, enables gates placed beside the cfg registers.
     - Placed timing of the gate enables at SS. ``+test=registers`` holds
       ``cfg_clk_en`` stuck and checks half rate.
   * - R3
     - With 4 banks, group 4 of context 12 one cycle behind group 0 of
       context 12 matches a context-only compare and takes group 0's taps.
     - medium
     - Forwarding compares the whole macro address, and the write-back and
       copy registers carry the group.
     - The 4-bank build of the testbench, ``+test=forwarding4``
   * - R4
     - At about 3 W/mm2 of virus power a sparse mesh drops far more than the
       top's share of 1.6%.
     - high
     - The M7, M8 and M9 straps are sized from a grid-only IR analysis of the
       top with an estimated current map before the top floorplan is fixed.
       The analysis now models the real floorplan and the lane's abstract,
       and the M7 pairs stand at both edges and the middle of every lane,
       where sign-off draws the lane's current.
     - Run records of the grid-only IR analysis and of the top's drop at the
       lanes' clock buffers in runs/, and sign-off's drop check of the top
   * - R5
     - A lane clock buffer's own drop plus the top's drop at the lane pins
       exceeds the clock-buffer limit while both levels meet their shares.
     - high
     - A separate split for the clock network: 1.1% in the top grid and 0.5%
       inside a lane, at virus power.
     - The clock-buffer IR script (``make ir-clock``), summing both levels
       for every lane clock buffer and judging the top's own clock cells
   * - R6
     - Turned macros put their M4 stripes parallel to M5, so M5 straps reach
       no supply pin, and an M5 strap over the pin row blocks the pins.
     - medium
     - Superseded by S2 below: the macros stand upright, and vertical M5
       straps cross their horizontal M4 stripes away from the pin column.
     - The lane's placement run and the early sign-off run (macro supply pins)
   * - R7
     - The estimates in the plan did not add up, and the ``cells`` ceiling
       would pass a lane three times its planned size.
     - medium
     - Counts are taken as placed, without fill, tap and decap. A count
       script holds each level to its estimate.
     - Count script at synthesis and placement, figures in the README
   * - R8
     - A core reset alone clears the core's copy of a toggle handshake while
       the TAP keeps its own, so BIST is replayed after the reset.
     - high
     - Four-phase handshakes with idle reset states on both sides. See also S3.
     - ``+test=resets``: core reset after a BIST started from the TAP
   * - R9
     - A TAP reset through a synchronizer holds Test-Logic-Reset for two TCK
       edges, and with TCK stopped no TAP flop is reset.
     - high
     - The TAP's state, instruction and handshake flops are cleared
       asynchronously by ``trst_n`` and are not scanned.
     - ``+test=resets``: IDCODE from the first TCK edge after ``trst_n``,
       with TCK stopped during the reset
   * - R10
     - A synchronously reset ready flop lets a handshake complete on the edge
       at which ``cfg_rst_n`` arrives, and the access is then lost.
     - medium
     - AXI ready and valid outputs are forced low by the asynchronously
       asserted reset.
     - ``+test=resets``: a handshake on the edge at which ``cfg_rst_n`` falls
   * - R11
     - ``scan_en`` live in ``mbist`` gives meaningless paths against the
       functional budgets.
     - medium
     - ``scan_en`` is 0 in ``func`` and ``mbist`` and free only in ``shift``.
       ``scan_in`` and ``scan_out`` are gated by ``test_mode``.
     - Early sign-off in every mode at both levels

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Reset synchronizer outputs that assert asynchronously drive flops with
       synchronous resets. A ``cfg_rst_n`` that reaches the address flops of a
       table request but misses its request flop launches a write to address
       0, and flops caught in their setup window feed the core metastable.
     - high
     - The reset that reaches synchronous-reset flops passes through two plain
       flops that sample the asynchronously cleared pair, so it asserts and
       releases on a clock edge and catches a pulse of any length. The
       asynchronously asserted copy only forces the AXI outputs low, until both
       have released.
     - ``+test=resets``: ``cfg_rst_n`` falling just before the edge that
       launches a table write, then a read-back of that and a neighbouring
       group
   * - S2
     - The plan turned the macros by 90 degrees, which a FinFET process with
       one gate direction cannot build.
     - high
     - Macros are placed upright (R0, R180, MX or MY only) and staggered along
       the lane, with vertical M5 straps across their M4 stripes.
     - The floorplan check script (macro orientation), run in CI
   * - S3
     - The TAP raises its BIST request and TCK stops. The core starts BIST,
       then ``core_rst_n`` is pulsed. After release the core sees the request
       high and the acknowledge low, runs March C- again and erases the tables.
     - high
     - After a core reset the core executes only a request that rises later.
       A request already high is acknowledged as aborted. The same rule holds
       for cfg requests.
     - ``+test=resets``: core reset during a TAP-started BIST with TCK stopped,
       then a table write that must survive
   * - S4
     - The macros power up with random words and a lane adapts from the first
       valid symbol, so random taps go to the equalizer. A BIST under traffic
       adds gradients to the March data.
     - medium
     - A per-lane adaptation enable, cleared by either reset and by a BIST
       start. While it is clear the lane drops samples. Software loads all 256
       groups of a lane before setting it.
     - ``+test=registers`` and ``+test=bist``: no update while the enable is
       clear, and a BIST start clears it
   * - S5
     - The top's 1.1% share of the clock-buffer budget was applied only at the
       lane clock pins, but a lane's clock buffers sit all over the lane, where
       the top grid may drop its full 1.6%.
     - medium
     - The top grid is sized for 1.1% at every lane supply pin that feeds a
       clock buffer, in all eight instances, and the clock-buffer script adds
       the top's drop at the local supply pin.
     - The grid-only IR analysis and the clock-buffer IR script

Release 1.3 review
------------------

The zero-error rule and the plan for its ECO on release 1.2's layout were
reviewed against the requirements, the specification and the plan of the ECO
alone. The reviewer worked the listed cases through the patched error unit in
a harness of its own (4,136 cycles with 1,353 exact zeros, ``S_level`` 0 to 7
and 15, and resets), which matched the rule bit for bit where release 1.2's
unit differed in 4,001 cycles. The first table holds the faults, the second
the cases that hold.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The specification and the model still count a zero error in ``p_k``.
       The bench on the patched RTL then fails ``+test=random +seed=2`` at case
       cycle 128 on lane 0, whose signature differs from the vectors.
     - high
     - The specification states the rule. The model patch leaves a zero error
       out of both counts, and the patched model writes the vectors again.
     - ``+test=random +seed=1`` and ``+seed=2`` on the vectors of the patched
       model, and the model's ``zero_error`` case
   * - E2
     - The ECO bench compiles the frozen ``tb/`` ahead of the patched copy and
       reads release 1.2's vectors, so ``+test=zero_error`` is an unknown run.
     - high
     - The ECO designs take their include folder from the patched copy, and
       the patched testbench reads the patched vectors by default.
     - Sign-off's bench on the ECO configurations, ``+test=zero_error``
       passing
   * - E3
     - Patching the level registers alone leaves release 1.2's comparators in
       place for the error signs, so the ECO adds 991 cells and removes 605.
       Loads on each ``level`` output rise from 8 to 15 on average, and the
       held flops can't be made larger.
     - medium
     - The error-sign registers are patched with the levels. Their function
       is unchanged, and the old comparators go: 1,002 cells in and 902 out.
     - The ECO stage's plan report, and sign-off's slack on ``u_error.level*``
   * - E4
     - The frozen-layout comparison fails on every removed cell.
     - medium
     - The removed gates are listed by name under ``except``, from the ECO
       stage's report, and the ECO fails when the list is stale.
     - Sign-off's ``frozen`` check on the ECO's lane
   * - E5
     - The frozen comparison keeps cells, not wires, and the router can move
       neighbours and clock trunks. Sign-off alone does not measure the drop
       at the clock buffers, the hierarchy skew or flat timing.
     - medium
     - Every check of the project runs on release 1.3's layouts.
     - ``make checks`` beside the release run
   * - E6
     - The top's GDS and configuration still hold release 1.2's lane.
     - medium
     - The top's release 1.3 GDS is merged with the ECO's lane, and its
       configuration reads the ECO's views, GDS and sign-off report.
     - The top's sign-off (``drc``, ``lvs``, ``levels``, ``slack``, ``ir``)
   * - E7
     - At +32767 no soft output gives an exact zero, so a level held there by
       soft output 511 moves between 32703 and 32767, while at -32768 soft
       output -512 is an exact zero and the level holds.
     - low
     - None in the RTL, because clamping at 32704 would be a second change of
       function. The specification states it.
     - ``+test=zero_error``, saturation phase
   * - E8
     - An enable that software sets again during a BIST lets the levels and
       statistics follow the samples, while no update is made.
     - note
     - As in release 1.2. The specification states it.
     - ``+test=zero_error``, BIST phase
   * - E9
     - ``STAT`` counts the error signs, which take a zero error as
       non-negative, so it no longer gives ``p_k`` and ``n_k``. ``ID`` and
       ``IDCODE`` are unchanged.
     - note
     - The specification and the integration notes state it. The top is
       frozen, so the registers are not changed.
     - ``+test=zero_error`` checks the statistics by level and sign

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Case
     - Result
     - Covered by
   * - Zero error at -32768
     - Four soft outputs of -512 on level 0 at -32768 give no count, and the
       level holds (release 1.2 added 256). With -511 among them the count is
       +1.
     - ``+test=zero_error``, saturation phase
   * - Level off a multiple of 64
     - Any ``S_level`` from 1 to 6 takes a level off the grid at its first odd
       move, and an exact zero needs the grid. At ``S_level`` 0 only
       saturation at +32767 leaves it.
     - ``+test=zero_error``, ``S_level`` 6 phase
   * - ``S_level`` 6, 7 and 15
     - At 6 the step is 1. At 7 and 15 no count moves a level.
     - ``+test=zero_error``
   * - Four symbols on one level in one cycle
     - Level 6144 with soft outputs 96, 96, 97 and 95 holds (release 1.2 added
       128). The count stays within -4 to 4, and the 17-bit sum can't
       overflow.
     - ``+test=zero_error``, mixed phase
   * - First cycle after a core reset
     - Levels are on their reset values, and the first valid exact zero moves
       nothing.
     - ``+test=zero_error``, core reset phase
   * - First cycle after a cfg reset
     - Levels keep their values, and the symbols of the first cycle take the
       reset gear's ``S_level``. The rule is unaffected.
     - ``+test=zero_error``, cfg reset phase
   * - BIST start
     - The start clears the enables, and no level moves until one is set again.
     - ``+test=zero_error``, BIST phase
   * - Compare widths and soft output -512
     - Both compares are 16 bits wide. Soft output -512 equals only -32768.
     - ``+test=zero_error`` and the random runs
   * - Level loop timing
     - The equality runs beside the comparison and adds one gate before the
       count. Timing rests on the loads (E3).
     - Sign-off's ``slack`` on the ECO's lane
   * - Ports, latency and throughput
     - No port changes. The virus still measures 32 updates per lane and cycle
       and 6 cycles from sample pin to update pin.
     - ``+test=virus``


Release 1.4 review
------------------

Release 1.4 (the zero-error rule taken into the sources, spare cells in both
levels and the wider pin keep-out over the lanes' north pins) was reviewed
against the requirements, the specification, the plan and the change, on
the development layouts of the release. The reviewer measured the clock
arrivals, cluster distances and channel use on the placed and routed DEFs
and read the first sign-off runs. The first table holds the faults, the
second the cases that hold. Its figures come from those layouts, before the
ten columns of lane clusters (S4).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The released testbench reads its vectors from release 1.3's patched
       copy (``build/eco/src/tests/cases``) unless a run names ``+cases=``.
       The first lane sign-off failed the virus, forwarding, random and spans
       runs on a missing file, and with them power, drop, coverage, mutants
       and the netlist simulations.
     - high
     - The testbench is locked as released, and the limits name the virus
       run for power, so its plusargs can't change. make links that folder
       to ``tests/cases`` ahead of every bench and sign-off run when
       ``eco/`` holds no change (``bench-vectors``).
     - Sign-off's ``bench``, ``gatesim``, ``power`` and ``ir`` at both levels
       (runs/release_1_4_signoff.rst), and ``make ci``
   * - S2
     - Every spare flop of the top was on ``core_clk``, while the AXI slave
       (91 registers) and the register file (1,170) run on the configuration
       clock. A configuration register rebuilt from a spare would need its
       clock pin moved onto a gated net, a change of the clock tree that the
       frozen layout refuses, or a hold multiplexer timed at core rate. The
       register file had no dense cluster.
     - medium
     - The register file joined the units with dense clusters. Putting the
       second flop of the AXI slave's and the register file's clusters on
       their gated clocks was tried and taken back: the gated trees reached
       out to the clusters, and the top's setup on the global routes fell to
       -94.5 ps, against +39.2 ps without, in one placement each. Every spare
       flop stays on ``core_clk``, and one that stands in for a
       configuration register takes the configuration edge as an enable
       through a spare gate, timed at the core rate. Left open.
     - Not covered: no metal-only change has been made yet
   * - S3
     - Nothing in the ECO stage maps a change onto spares, and the lane's
       ECO configuration does not check that the base layers are kept. A
       change the size of release 1.3's (1,002 gates) is four times the
       lane's spares.
     - medium
     - The plan states a cluster's capacity (9 to 18 gates and one or two
       flops), that a change of release 1.3's size needs a new layout, and
       that the spare path of the ECO stage and the base-layer check come
       with the first metal-only change.
     - Not covered: no metal-only change has been made yet
   * - S4
     - The lane's farthest cell is 24.9 um from a cluster, against the plan's
       23.6 um by the grid. Points that fall on a south macro move sideways,
       which leaves a 27.9 um gap between two clusters.
     - low
     - A later layout of the lane reached 25.6 um, and CI's floorplan check
       failed on it. The lane now has ten columns of clusters for eight, and
       the floorplan check holds every cell within 25 um.
     - ``make check-floorplan`` (``spare_clusters``)
   * - S5
     - Cells in the margins beside the lanes, port buffers and a few hold
       buffers, are up to 73 um from a cluster (``output7065`` at the south
       end of lane 7's margin), against the plan's "about 40 um".
     - low
     - The plan gives 73 um, and the floorplan check leaves the margins out,
       which hold no logic that a change would touch.
     - ``make check-floorplan-top``
   * - S6
     - The plan's keep-out paragraph misquoted the route record (22% less
       overflow for 6%, 1.8% of the die for 1.7%), and said eight rows needed
       a chosen seed, where all three eight-row draws of release 1.4 reached
       zero overflow.
     - low
     - The paragraph now quotes runs/top_route_cause.rst.
     - Read against the record
   * - S7
     - Net of the blockages, the channels are 54% full in the final layout,
       and the west ends of the channels above lanes 2 to 4 are 92 to 94%,
       so that spot has little room for hold buffers or new cells.
     - low
     - Recorded in the plan. The top's route stage fails on any overflow,
       so a change that crowds that spot stops there.
     - The top's route stage
   * - S8
     - The error unit's registers lie at x = 19.9 to 37.1 um, east of the
       18 um west column whose rails carry three more strap pairs.
     - low
     - None in the layout. The drop was measured on the release layouts.
     - Sign-off's ``ir`` on the lane and ``make ir-clock``
       (runs/release_1_4_signoff.rst)

.. list-table:: Cases that hold
   :header-rows: 1

   * - Case
     - What holds
     - Covered by
   * - Spare flops in the lane's tree
     - The 26 spare flops arrive at 191.8 to 215.9 ps at SS, inside the
       registers' 190.9 to 217.6 ps.
     - ``make skew``, sign-off's ``clocks``
   * - Spare flops in the top's tree
     - The 52 spare flops arrive at 559.5 to 575.0 ps, within the registers'
       latest of 575.2 ps.
     - ``make skew``
   * - Spares through the flow
     - All 294 lane and 502 top spare instances, tie cells included, stand in
       the final DEFs with their masters.
     - ``make count``
   * - Tied inputs and four-state
     - Every spare gate input is on a tie net, the outputs are open, and the
       flops show only ``CLK`` and ``D`` in the netlist.
     - ``make four-state``
   * - Equivalence, LVS and scan
     - The lane's ``equiv``, ``rtl``, ``lvs`` and ``structure`` pass with the
       spares. The spare flops have no scan pins and no chain reaches them.
     - Sign-off, ``make scan-shift``
   * - Keep-out and test control trees
     - No spare stands in a blockage. The ``scan_en`` and ``test_mode`` band
       buffers sit at the keep-out's edge, with no slew or load violation in
       shift mode.
     - Sign-off's ``electrical``
   * - Model and vectors
     - The model writes all seven vector files byte for byte as committed.
     - ``python3 model/make_cases.py``
