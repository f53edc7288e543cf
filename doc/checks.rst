Project checks
==============

Sign-off judges most of what the adaptation engine must meet, level by level:
timing of the lane and of the top on its lane views, the drop on each level's
own grid, the bench and the netlists. A few targets fall between the levels or
outside the command, and the short scripts in ``scripts/checks`` cover those.
Each script prints one ``PASS`` or ``FAIL`` line per item with its figure,
and exits non-zero on any failure. A missing input, a report without the
section we expect, a line we cannot parse or a crash is a failure too, so a
check that cannot run yet says so in its ``FAIL`` line.

The top's sign-off configuration sets ``patience = 3``, which gives its
timing audits three hours. They trace each of the 7,923 port bits alone, once
without and once with the path exceptions, and each trace searches the whole
timing graph, 0.35 to 0.6 s a bit with parasitics, so an audit takes 90 to
160 minutes (run record: top: run time of the timing audits).

The targets come from ``scripts/checks/checks.mk``, which the Makefile
includes. Outputs and logs go to ``build/checks`` (``CHECK_OUT``).

.. list-table::
   :header-rows: 1

   * - Target
     - Checks
     - Limit
     - Reads
   * - ``count``
     - instances and macros as placed, per level
     - the planned estimate within 25%
     - latest DEF of each level
   * - ``slvt``
     - share of SLVT cells, per level
     - at most 35% of cells
     - latest DEF of each level
   * - ``skew``
     - spread of clock arrivals over the registers of the core tree
       (``core_clk`` and ``cfg_clk``), in the lane and through the
       hierarchy, with the macros' offset beside it
     - 80 ps in a lane, 100 ps through the hierarchy
     - routed netlists and SPEF, else the latest placed database
   * - ``flat-timing``
     - setup and hold of the top with all eight lanes read flat
     - no negative slack at SS or FF in ``func``, ``shift`` and ``mbist``
     - routed netlists and SPEF of both levels
   * - ``check-views``
     - every input and output arc of the lane's and the top's timing views
       against the level's own netlist and SPEF
     - a view at most 3 ps optimistic and 10 ps pessimistic on any arc, at SS,
       FF and TT
     - routed netlists and SPEF of both levels, the lane's views and the
       hand-off views
   * - ``ir-clock``
     - drop at the lanes' clock buffers and per lane instance, both levels
       summed, and at the top's own clock cells
     - 1.44% at clock buffers, 2.4% per instance, at virus power
     - sign-off's drop reports of both levels and the two DEFs
   * - ``scan-shift``
     - a pattern shifted through every scan chain
     - each chain delivers it after exactly its length
     - placed or final netlists of both levels
   * - ``four-state``
     - control outputs of the top after reset, in four states
     - no unknown bit
     - the RTL, then the latest netlists of both levels
   * - ``metal-spacing``
     - gaps between facing edges on M1, M2 and M3, at every edge, long or
       short, over each level's whole GDS
     - no gap under 18 nm; the gaps under the kit's larger spacings at short
       edges are counted, not judged
     - final GDS of both levels
   * - release layouts (``layout_hashes.py``)
     - release 1.2's two final DEFs, as make rebuilds them for release 1.3
     - each equal to the release's, byte for byte
     - ``runs/release_1_2_layouts.sha256`` and the rebuilt DEFs

``make checks`` runs them all and carries on past a failure, so one run shows
every miss. ``make signoff`` runs every check but ``ir-clock`` beside the
top's sign-off run (``make checks-beside-signoff``), once that run's
extraction has ended, and ``ir-clock`` after it. ``make checks-bad`` runs each
script on a bad input, which the script must fail with its own verdict (see
`Bad inputs`_). The timing runs and the builds of the scan simulation
take at most ``CHECK_THREADS`` threads (3 by default).

Every script reads its layouts, sign-off runs and output folder from the make
variables below and has no folder of its own. A timing session started
without them fails.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Holds
   * - ``CHECK_LAYOUT``
     - ``build/layout``
     - ``adapt_lane`` and ``adapt_top``, each with its final DEF, netlist,
       SPEF, GDS and ``views``, and the lane's ``place.log`` with its chains
   * - ``CHECK_SIGNOFF``
     - ``build/signoff-full``
     - sign-off runs of ``adapt_lane`` and ``adapt_top``
   * - ``HANDOFF_DIR``
     - the folder that ``make handoff`` writes
     - hand-off views
   * - ``CHECK_OUT``
     - ``build/checks``
     - outputs and logs of every check

The defaults are the layouts and sign-off runs that make builds from the RTL.
An ECO's layouts are checked with ``CHECK_LAYOUT=build/eco/layout
CHECK_SIGNOFF=build/eco/signoff``.

Instance count
--------------

``count.py`` reads the COMPONENTS of the furthest layout stage of each level
(``final``, else ``clock``, else ``place``) and counts instances as placed,
leaving out fill, decap and tap cells by their LEF class. Macros are counted
apart and must match the plan exactly. The estimates stand in one table,
``scripts/checks/estimates.tsv``:

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Macros
     - Port buffers
   * - ``adapt_lane``
     - 24,000
     - 8 ``fakeregfile_64x64``
     - counted in
   * - ``adapt_top``
     - 36,000
     - 8 ``adapt_lane``
     - counted apart

The top's own logic was planned at 12,000 and corrected to 36,000 after its
first synthesis and placement. At the top, a port buffer is a buffer that sits
alone on a net with a top port, and it is reported beside the count rather
than in it. The ratio of the
count to the estimate must lie within the tolerance column (25%). When a level
stays outside it, the estimate in the table is corrected from the plan, never
the design padded or cut to fit. A last ``NOTE`` line sums all levels (eight
lanes, the top, the spares and the macros) for the record.

The spare cells for later metal-only changes are placed in clusters in both
levels (doc/floorplan.rst, spare cells). Every one of them has a name that
starts with ``spare_``, and the check knows them by that name alone. The
estimate is of the design's own logic, so the spares are left out of the count
and reported beside it, as gates, flops and tie cells with the number of
clusters. For example, the development lane reads 25,340 instances as
placed, 1.06 of its estimate, beside 294 spares in 16 clusters (226 gates,
26 flops and 42 tie cells).

SLVT share
----------

``slvt.py`` reads the same DEFs and divides the SLVT cells (masters ending in
``_SL``) by all standard cells, fill, decap, taps and macros left out. The
limit is 35% at each level. The target is on the cells as placed, so the
spares and their tie cells count in the denominator, and the verdict line says
so and gives their number.

Clock skew
----------

``skew.tcl`` runs in ``openroad`` and measures each register's clock
arrival at one corner, midway between early and late. It reads the arrivals
of every clock with ``clock_arrivals_by_clock`` from
``flow/common/arrival.tcl``. That procedure reads the timer's arrival report
as ``clock_arrivals`` does, which writes the layout's arrival reports, so both
give the same figure for a pin. ``clock_arrivals`` keeps the first clock that
reaches a pin and returns a dict of pin and arrival, while
``clock_arrivals_by_clock`` returns such a dict for each clock.
``make skew`` runs it at SS and at FF, one session each, for the lane and for
the hierarchy.

Skew is the spread between the earliest and the latest register on the core
clock tree. At the top that tree carries two clocks. The registers behind the
``u_cfg_gate_*`` gates are timed on ``cfg_clk``, which is generated on the
gates' outputs, and every other register on ``core_clk``. They exchange data
in one cycle, so both count in one figure. The timer gives a ``cfg_clk``
register its whole path from the ``core_clk`` pin through the gate, so the
two clocks' arrivals compare directly. For example, the clock paths of a
full timing report to ``u_axi_slave.address_held``, from the ``core_clk`` pin
through ``u_cfg_gate_slave``, end at the early and late arrivals that the
check reads for that register. The lane has ``core_clk`` alone. A ``NOTE`` line gives each clock's spread on its
own.

The figure counts registers only. The macros are clocked early on purpose, so
their clock pins stay out of the spread, and the verdict line gives their
offset from the register mean beside the figure, over both clock pins of
every macro (16 in the lane, 128 through the hierarchy). Clock gates and the
test clock (``tck``, asynchronous to the core) are left out. Any other clock
that reaches a register fails the check, so that a new clock cannot drop out
of the figure unseen.

In the lane, the script reads the routed lane, taking the netlist and SPEF of
the sign-off run when there is one and the layout's ``final`` views
otherwise. Before routing it falls back to ``clock.def`` or ``place.def``
with estimated wires, and says so. Through the hierarchy, once the top is
routed, it reads the design flat with the stitched SPEF that flat timing uses
(see `Flat timing`_), each level's views again from its sign-off run where
that run has them and from the layout otherwise. Until the top is routed, its
netlist comes from its clock tree database (written out as Verilog into
``build/checks``), else from its placed netlist. The lane's SPEF is then
read on each of the eight instances, and the top's own wires are not
annotated. The verdict line says which. A placed top has no clock tree,
so its figure shows how far the top's tree still has to go rather than a
result. The eight lane instances' own spreads and mean arrivals are printed
as ``NOTE`` lines.

Flat timing
-----------

``flat_timing.tcl`` links the routed top with the routed lane netlist, flat,
reads one SPEF of the whole design, and reads the top's constraints of one
mode (``CHECK_MODE``) with propagated clocks. The SPEF is made by
``stitch_spef.py`` from the top's and the lane's, and kept in
``build/checks/flat-spef`` until either input changes. Each net that crosses
a lane's edge stands in both files, ending on the lane instance's pin in the
top's and on the port in the lane's. The script joins the two halves under
the top's net name, with the pin as an internal node. Read separately, with
the lane's SPEF under each instance path, neither half could be annotated,
because the pin on the lane instance has no leaf cell, and release 1.0 timed
all 9,463 such nets without wires (runs/view_accuracy.rst). Each level's
views come from its sign-off run (``layout/final.v`` and ``parasitics/SS.spef``
or ``FF.spef``) when they exist, else from the layout's ``final.v`` and
``final.spef``. It fails with "no routed top" until the top has both.

The script reports the worst slack for setup and hold at one corner, each
with its start and end point, and the total negative slack. The worst paths
of every path group go to ``setup_MODE_CORNER.rpt`` and
``hold_MODE_CORNER.rpt`` in ``build/checks/flat-timing``, and the failing
endpoints to ``setup_MODE_CORNER_failing.rpt`` and
``hold_MODE_CORNER_failing.rpt``. ``make flat-timing`` runs ``func``,
``shift`` and ``mbist`` at SS and at FF, six sessions in turn
(``FLAT_MODES`` picks fewer modes), and fails if any slack is negative or any
session ends without its verdict line. Each mode needs a session of its own,
because the mode files set the ``mode`` variable that ``top.sdc`` reads, and
a port delay against a reference pin cannot be replaced once set.

Before timing, the script writes the constraints back out as the timer holds
them and fails if a data port has neither a port delay nor a path exception.
A port name in the constraints that matches no port would otherwise leave its
bits untimed without any failing path.

Both timing scripts load one corner a session. With SS and FF loaded
together, the timer gave ``cfg_clk`` the slow corner's latency up to its
clock gates at FF too, and the other way round, so that the first flat run
of the routed top read -145 ps of setup at SS and -260 ps of hold at FF on
paths from ``core_clk`` into ``cfg_clk``, which sign-off, one corner at a
time, met.

Sign-off times the top on the lane's Liberty views, which leaves out the
paths inside the lanes and the clock arrival at their registers. This run
covers both, in every mode, with the SS and FF libraries and the uncertainty
and derates that the constraints set. The port budgets count from the mean
clock arrival at the top's own registers, as in sign-off, the layout flow and
the timing views (doc/constraints.rst). Read flat, the lanes' registers
would outweigh the top's, so ``flat_design.tcl`` gives ``top.sdc`` that
reference itself (``flat_port_reference``), and each session prints the
register pin that it takes. ``top.sdc`` asks for the references of
``core_clk``, ``tck`` and ``cfg_clk`` before the clocks are propagated, so the
first request propagates them and measures all three clocks in one pass over
the top's 6,491 registers. The later requests take their pin from that pass.

Timing views
------------

``make check-views`` compares each level's timing view with the level
itself, arc by arc, at SS, FF and TT. ``view_conditions.tcl`` first reads the
routed top on the lane's views and writes, for each of the eight lane
instances, the slew at its clock pin, the slew at each input and the load on
each output, and for the top the slews that its constraints' ``BUFx4``
drivers give and 4 fF on each output. ``view_arcs.tcl`` then times one side
under those conditions, with every port delay zero against the ideal clock
edge and no uncertainty, so that each port's setup and hold slack, for its
rising and its falling edge, is the arc itself. On the level's side it reads
the final netlist and SPEF (the lane's with its own derates, the macros' 10%
included, and the top with the lane's view), and on the view's side a wrapper
that brings every pin of the view out to a port, with the parent's 5%
derates. ``views.py`` takes the difference. A view is optimistic where its
slack is larger, and may be so by 3 ps at most, and pessimistic by 10 ps at
most. It prints the worst arc of each kind. A port timed on one side only
fails the check, and a port that reaches no register on the level's side
(the lane's ``bist_address[6]``) has no arc on either.

The lane's views in the checked layout (``CHECK_LAYOUT``), which the top's
flow and sign-off read, and the hand-off views of both levels are compared.
The conditions and the top's own side read the lane through the same views.
Per instance the SPEF is read again after the loads are set, because the timer
keeps a net's delays reduced for the load that it first timed the net with.
These sessions run in the layout tool, which writes the views, so that the
check measures the views alone. Sign-off's timer reads some of the kit's
state-dependent arcs differently. On one ``AO332x1_ASAP7_75t_R`` it took the
fastest falling arc as 35.4 ps where the layout tool took 18.7 ps, and with
the level timed in sign-off's timer the top's SS view read four AXI
read-address hold arcs up to 17.4 ps pessimistic (runs/view_accuracy.rst). The
bad input is the lane's SS view offered as its FF view, the error that writing
a view with both corners loaded makes.

The typical views are compared as the others, with the same limits. The
lane's flow writes ``adapt_lane_tt.lib`` beside its SS and FF views, and the
hand-off has a TT view of each level, so every view has its three corners.
The conditions at TT come from the sign-off run's ``TT.spef`` of the top
where the run has one. Without it, they come from the layout's final netlist
and SPEF, and a ``NOTE`` line says so. The corners run one after another, one
session at a time, so that the check keeps to ``CHECK_THREADS``
(``VIEW_CORNERS`` picks fewer corners).

Clock buffer drop
-----------------

The drop limit is shared between the levels, because their drops add. At
virus power the whole budget is 2.4% (3% at 1.25 times). At clock buffers the
design keeps 10% of margin under the 2% target, so the limit is 1.44% at virus
power (1.8% at 1.25 times). ``ir_clock.py`` adds them up from sign-off's voltage
files (``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` of each level's run)
with a supply of 0.7 V:

* for every clock buffer of the lane (every cell that drives a clock net in
  the lane's DEF), the lane's own drop at that buffer plus the top's drop at
  the lane supply node nearest to it, for each of the eight instances and both
  rails;
* for every clock cell of the top (trunk, branch chains, clock gates and
  their buffers, every cell that drives a clock net in the top's DEF), the
  top's own drop;
* for every lane instance, the lane's worst drop plus the top's worst drop at
  that instance's supply pins.

Each figure is judged at virus power and at 1.25 times. For example, a lane
buffer at 0.3% under lane pins at 1.2% sums to 1.5%, over the 1.44% limit,
although each level meets its own share. The clock cells and the lanes'
places come from the DEF that each sign-off run exported, so they match its
drop report, and the lanes must be placed in R0. Every clock cell must have
a row in its level's report. The lane's own figures are printed first, so
they show even while the top has no report. Sign-off's top report gives one
node per lane instance and rail, which stands for every pin of the instance,
so every clock buffer of a lane reads the same top drop. The script prints
the number of nodes it found. The check fails until both levels have a
sign-off run with a drop analysis.

Scan shift
----------

``scan_shift.py`` traces every chain of a netlist from ``scan_in`` to
``scan_out`` through scan flops (``SI`` to ``QN``), buffers, inverters and the
``test_mode`` gates, and counts the inversions on the way. At the top, a lane
instance counts as its traced lane chain, so the 32 lane chains are followed
through the lane netlist and the top's own six chains through its flops. The
trace must cover every scan flop once, and the flops of each chain must match
the ``Scan chain N: M flops`` lines that the layout's stitching wrote, where
that log exists. No chain may hold more than 1,200 flops of its own.

Spare flops (``DFFHQNx1_ASAP7_75t_R``, named ``spare_``) have no scan pins
and belong on no chain. A chain that reaches a spare flop on ``SI``, or that
ends on a spare's ``D``, fails the check with the chain and the spare's name.
A spare whose ``D`` hangs on a chain net beside the next scan input has been
put to use by a later change and is not on the chain. The verdict line gives
the number of spare flops, which the trace found on no chain.

The simulation then shifts a random pattern into every chain at once in shift
mode (``test_mode`` and ``scan_en`` at 1, ``core_clk`` at 10 ns,
``trst_n`` low) for the longest chain plus 64 cycles. It runs on the
netlists with the platform's cell models, read where they lie, and our macro
model. The platform has models of RVT cells only, so a copy of each netlist in
the build folder maps the LVT and SLVT masters onto them and drops the fill,
decap and tap cells. A chain passes when its output repeats the input exactly
its length later, inverted as the trace predicts (ASAP7's ``SDFH`` has only
``QN``, so a chain of odd length inverts).

The lane is built with Verilator, whose registers start from random values,
so a pattern that appears early or late cannot be mistaken for the right one.
Verilator turns the top with its eight lanes into about 640 MB of C++, which
takes about an hour to compile on three threads, so the top's 38 chains run
in the simulator instead. There every register starts unknown, and a chain's
output stays unknown until the pattern has passed through it.

Neither run has delays, so they prove connectivity, order and the shift path,
not hold on the chains, which the shift-mode timing of sign-off covers.

Floorplan and scan targets
--------------------------

``scripts/check_floorplan.tcl`` holds each placed level to its floorplan and
scan targets (``make check-floorplan`` for the lane, ``make
check-floorplan-top`` for the top). It knows the spares by name in three
items:

.. list-table::
   :header-rows: 1

   * - Item
     - Rule for the spares
   * - ``keepout_cells``
     - a spare inside a macro's halo is an intruder like any other cell, and
       the line says how many intruders are spares
   * - ``spare_clusters``
     - every placed cell outside the top's port margins lies within 25 um
       (Manhattan) of a cluster centre, the mean of that cluster's
       ``spare_cNN_`` cells, and the level has at least one cluster
   * - ``scan_chains``, ``scan_cover``
     - no spare flop is on a chain, traced as in the scan shift check

Fill, decap and tap cells are left out of the cluster item, and so are the
port margins beside the lanes, which hold only port buffers and taps. The
line gives the worst distance with its cell and cluster. On the placed
layouts of commit 878baf6 the lane reads 21.19 um in 20 clusters and the top
23.50 um in 42.
Both levels' plans place their clusters at most 24 um from any cell, before
the clusters move off the macros onto free rows.

Four-state simulation
---------------------

``four_state.py`` runs the top in the simulator, which keeps four states,
first on its RTL (with our macro model and the platform's clock gate model)
and then on the latest netlists of both levels (``final``, else ``place``),
mapped onto the platform's RVT cell models as for the scan shift. The bench
``four_state_tb.sv`` drives every input to a known value, with
``test_mode`` and ``scan_en`` at 0. It pulls the three resets low just after
time zero, so that the test port's asynchronous clear sees an edge, and holds
them for 16 core cycles. The test clock stays stopped through reset and for
16 core cycles after release, because the test port must come out of reset
without it, and then runs for 64 core cycles. These outputs must hold no X or
Z in every core cycle from release on:

.. list-table::
   :header-rows: 1

   * - Outputs
     - Bits
   * - ``axi_awready``, ``axi_wready``, ``axi_arready``
     - 3
   * - ``axi_bvalid``, ``axi_rvalid``
     - 2
   * - ``axi_bresp``, ``axi_rresp``
     - 4
   * - ``upd_valid``
     - 64
   * - ``tdo``
     - 1
   * - ``scan_out``
     - 38

From the ninth core cycle of reset on, all but the two responses are checked
too. The responses are registers of the cfg domain with a synchronous reset,
which takes effect a few cfg edges after the reset synchronizer, while the
ready and valid outputs are forced low at once. Data outputs (``axi_rdata``,
``upd_context``, ``upd_taps``) may stay unknown while their valid is low,
because the macros power up unknown.

Metal spacing
-------------

The kit's rules M1.S.1 to M1.S.5, which hold for M2 and M3 as well, ask for
18 nm between two edges longer than 36 nm (side to side), 25 nm where one edge
is 36 nm or shorter and the other longer (tip to side), and 27 or 31 nm
between two short edges (tip to tip). No edge lengths allow less than 18 nm.
The platform's KLayout deck, which sign-off runs, leaves out every marker of
these rules that touches an edge of 36 nm or less, and on a large die
sign-off reads a sample of its windows (180 of the top's 900), so a wire that
ends 14 nm from the side of a via pad passes it.

``metal_spacing.py`` reads each level's whole final GDS with KLayout's Python
module, merges M1 (19/0), M2 (20/0) and M3 (30/0), and measures every pair of
edges that face each other across a gap, with the projection metric: the two
edges must overlap when projected onto each other, so corner-to-corner gaps
(M1.S.6, 20 nm) are not measured. An item, one per level and layer, fails on
any gap under 18 nm and names the first three places. The gaps under the
short-edge rules' spacings (S.2 to S.5) are counted in ``NOTE`` lines with
their first places, and not judged: on the layouts of this commit, M3.S.2
finds 1,140 gaps of 21 nm in the lane and 10,989 in the top (the lane's
eight times over and the top's own), each between a routed M3 wire and the
34 nm end of one of the grid's via pads. The router takes only edges under
25 nm as line ends (the platform's technology file), so it spaces those pads
as sides, at 18 nm or more. Every gap found, judged or not, is listed in
``build/checks/metal-spacing/LEVEL_LAYER.txt``. ``make metal-spacing`` takes
about three minutes, most of it on the top's M1.

On the layouts of commit d80f040, this measure, run as a draft of the
script, found one gap under 18 nm in either level: 14.0 nm on M3 at
(20.817, 354.264) um in the top, between an M3 wire of the top that ends at a
via and the pad of one of ``u_lane2``'s grid vias, which reaches 17 nm past
the lane's outline (doc/floorplan.rst, Top routing beside the lanes).

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Expected failure
   * - ``count``
     - ``tests/cases/checks/lane_small.def``, ten cells, three spares and
       seven macros
     - far below the estimate, one macro short
   * - ``slvt``
     - the same DEF, five of its ten cells SLVT
     - 38.5% SLVT of the thirteen cells with the spares
   * - ``skew``
     - the routed lane with one leaf clock net 200 times more resistive,
       made by ``make_bad.py slow-clock``
     - spread over 80 ps
   * - ``flat-timing``
     - the routed design at SS in ``func``, with the first lane output net of
       the stitched SPEF stretched to 5 kOhm and 200 fF, made by
       ``make_bad.py long-wire``
     - negative setup slack through that net
   * - ``ir-clock``
     - the top's sign-off drop report with one top clock gate raised to 1.5%
       and ``u_lane0``'s supply node to 1.1%, made by ``make_bad.py hot-clock``
     - both over 1.8% at 1.25 times, and under the 2% target
   * - ``scan-shift``
     - the routed lane with ``SE`` and ``D`` swapped on one scan flop in the
       middle of chain 0, made by ``make_bad.py swap-pins``. The trace still
       passes, so the simulation must find it.
     - chain 0 shows no pattern
   * - ``scan-shift`` (spares)
     - the routed lane with its first spare flop put into chain 0 before the
       chain's middle flop, ``D`` on the chain and ``QN`` on that flop's
       ``SI``, made by ``make_bad.py spare-on-chain``
     - a spare flop on chain 0
   * - floorplan (``check_floorplan.tcl``)
     - the placed lane with one macro turned, one sample pin on the east edge
       and spare cluster ``c00`` removed, made by ``scripts/spoil_def.py``
     - 15 clusters, cells in the south-west corner about 49 um from a centre
   * - ``four-state``
     - ``tests/cases/checks/four_state_unreset.sv``, a stand-in top whose
       ``axi_bvalid`` comes from a register without reset
     - ``axi_bvalid`` unknown
   * - ``check-views``
     - the lane's SS view offered as its FF view, against the lane's own FF
       slacks
     - a view far more than 3 ps optimistic
   * - ``metal-spacing``
     - ``tests/cases/checks/metal_tip_gap.txt``, drawn into a GDS by
       ``make_bad.py boxes``: an M3 wire whose end stops 14 nm from the long
       side of a 90 by 34 nm via pad, and two clean wires each on M1 and M2
     - one M3 gap of 14.0 nm, under 18 nm
   * - release layouts
     - ``tests/cases/checks/release_layouts_bad.sha256``, release 1.2's
       digests with one digit of the lane's changed
     - the rebuilt lane differs

A bad input is caught only when its check runs to the end. The check must
exit with status 1 and print its own ``FAIL`` line for the item, such as
``FAIL skew adapt_lane SS: 153.2 ps over 3714 registers``, and that line
must match the pattern ``bad_verdict_NAME`` in ``checks.mk``. A pass, a
crash, a Python traceback, a missing input or a session that stops without
a verdict is not a catch, and ``make checks-bad`` then fails and names the
check. A timing session that crashes keeps its own exit status for this
reason, where other failures of a session exit with 1.

Every bad input is made by ``make checks-bad`` itself, so the target runs from
an empty check folder. The bad input of flat timing is made from the stitched
SPEF at SS. ``flat_spef.tcl`` stitches it first, without a timing session,
into ``build/checks/flat-spef``, and keeps the file there when it is current,
for example after ``make flat-timing``. A lane output net is one that meets a
lane's edge at a join node and is driven from inside the lane. The spoiled
copy goes to ``build/checks/bad/flat-spef`` with the record of its inputs,
where the session looks for its stitched SPEF and takes it as current. Every
other view comes from the build, so the check fails on its timing verdict and
not on a missing file. A sign-off run that rewrites its parasitics while
``make checks-bad`` runs makes the session take the new files, stitch them
again over the spoiled copy and pass, so the target must run while no
sign-off run is writing. On release 1.2 the stretched net carries bit 0 of
``u_lane0``'s table read data, and setup into ``u_table_access.read_data[0]``
misses by 660.4 ps (630.4 ps on release 1.1, 671.1 ps on the development
layouts of release 1.4).

The bad input of the timing views needs the FF conditions and the lane's own
FF slacks. ``make checks-bad`` makes both in ``build/checks/bad/views`` with the
same two sessions that ``make check-views`` runs, and then times the lane
through its SS view under those conditions.

What the checks leave out
-------------------------

The skew run uses the ``func`` constraints only. The drop check trusts
sign-off's voltage files and the lanes' R0 placement. The scan simulation has
no timing. The four-state run only resets and idles the design, so an output
that turns unknown under traffic is left to the bench.
