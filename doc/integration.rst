Integration notes
=================

``adapt_top`` is delivered as a hard macro. It abuts the equalizer datapath
on its west edge and the tap distribution on its east edge, and holds the
eight hardened lanes ``u_lane0`` to ``u_lane7`` stacked north to south, so
lane 0's sample and update pins are the northernmost. Software reaches it
over AXI4-Lite on the north edge, and test over scan and an IEEE 1149.1 TAP
on the same edge.

Release 1.4
-----------

Release 1.4 lays out release 1.3's function anew, with four repairs that
the chip can see (``doc/interface.rst``):

* each reset takes a pulse of any length and placement, and the block leaves
  it two edges of the reset's own clock later than before (Clocks and
  resets);
* in builds with 4 to 7 banks the BIST covers all 128 words of the macros and
  takes 1,284 core cycles (Memory BIST);
* the first updates after a BIST that ends under traffic build on the zeros
  that it leaves (Memory BIST);
* a capture of ``BIST_STATUS`` over the TAP just after a core reset gives the
  finished run's result or zeros (Test access port).

A symbol whose error is exactly zero does not move its level (Error and
context), as in release 1.3, and everything else that the chip sees is as in
releases 1.2 and 1.3:

* the pins, outline, port budgets and supply of both levels;
* the update port, the 6-cycle latency and 32 updates per lane and cycle;
* the registers, with ``ID`` and ``IDCODE`` unchanged, so software can't
  tell the releases apart by reading them.

Both levels have a new layout with spare cells for later metal-only changes
(``doc/floorplan.rst``, spare cells), so every view of release 1.4 must be
used with it: the lane's abstract and timing views, both netlists, SPEF and
GDS. Software that reads ``STAT`` sees the error signs of the taps, which
count a zero error as non-negative, so these counters don't give the
levels' up and down moves.

Hand-off views
--------------

``make handoff`` writes every view into ``build/handoff`` from the final
databases of both levels (``build/layout``), each view in a session of its own and Liberty and
SPEF one corner a session. A view that cannot be written stops the target.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Contents
   * - GDS
     - ``gds/adapt_top.gds``
     - the top with the eight lanes' GDS merged in. The register-file macros
       have no layout in the kit and stay empty cells.
   * - LEF
     - ``lef/adapt_top.lef``, ``lef/adapt_lane.lef``
     - the top's abstract for the chip, and the lane's abstract as the top
       was built on it
   * - Liberty
     - ``lib/adapt_top_{ss,tt,ff}.lib``, ``lib/adapt_lane_{ss,tt,ff}.lib``
     - one cell a level and corner, on the level's extracted wires with the
       clock tree propagated. The top's view reads the lane's view of the same
       corner.
   * - Netlist
     - ``netlist/adapt_top.v``, ``netlist/adapt_lane.v``, and
       ``*_physical.v``
     - final Verilog of each level. The plain files leave out fill, tap and
       decap cells. The ``_physical`` files keep them and carry the ``VDD``
       and ``VSS`` connections, as LVS needs. The top's netlist instances
       ``adapt_lane`` without defining it.
   * - SPEF
     - ``spef/adapt_top_{ss,tt,ff}.spef``, ``spef/adapt_lane_{ss,tt,ff}.spef``
     - each level's own nets, extracted with the platform's rules. ASAP7 has
       one set of rules, so the three corners hold the same parasitics.
   * - SDC
     - ``sdc/adapt_top_{func,shift,mbist}.sdc``, and the same for the lane
     - the mode's constraints as read after the clock tree, with propagated
       clocks and every port delay taken from a register pin nearest the
       mean clock arrival (``-reference_pin``). They name the level's own
       pins and suit timing of the block's netlist with its SPEF.

The Liberty views are written from ``views.sdc`` of each level, the
functional mode without the slow library's driving cell on the inputs,
because the timing model would otherwise count that cell into every input
arc. The chip sets its own drivers.

The clock-to-output arcs are tables over the slew at the clock pin and the
load on the output, and the setup and hold arcs over the clock slew and the
data slew, so each view holds for any slew and load inside its tables. The
views assume the functional mode (``scan_en`` and ``test_mode`` at 0), a
propagated clock from an ideal edge at the clock pin, and 5% derates applied
by the parent on top of the arcs, which are written without them.

``make check-views`` measures how well they stand for their levels, arc by
arc at SS and FF (doc/checks.rst). At the clock-pin slews (7.5 to 15.5 ps) and
loads that the routed top gives the lanes, every arc of the lane's views lies
within 0.8 ps on the optimistic side and 0.7 ps on the pessimistic side of
the lane itself. The top's views, at the slews of a ``BUFx4`` driver and
4 fF, lie within 0.2 ps and 5.7 ps (runs/view_accuracy.rst). Hold and setup
read on the views can be taken as they are. Sign-off's timer takes the
kit's state-dependent arcs of a few cells differently from the layout tool
that writes the views, and reads the hold of four AXI read-address inputs up
to 17 ps better than the top's view gives it, so the view is the safer of
the two there.

Outline and pins
----------------

The top is 179.28 x 496.8 um, with its origin at the lower left. Lane ``n``
stands at x = 4.32 um and y = 60.48 (7 - n) um and is 170.64 x 51.84 um, with
8.64 um channels between lanes and a 21.6 um strip of the top's own logic
under the north edge. Every pin sits on the die edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers
     - Placement
   * - west
     - ``smp_valid``, ``smp_window``, ``smp_soft``, ``smp_decision``
     - 4,800
     - M4 (2,744), M6 (2,056)
     - lane ``n``'s slice faces lane ``n``, at the height of the lane pin it
       feeds
   * - east
     - ``upd_valid``, ``upd_context``, ``upd_taps``
     - 3,008
     - M4
     - lane ``n``'s slice faces lane ``n``, slot 0 northernmost within a lane
   * - north
     - ``axi_*``
     - 120
     - M5 (70), M7 (50)
     - x = 2.1 to 87.7 um
   * - north
     - ``core_clk``
     - 1
     - M5
     - x = 89.628 um, the middle of the edge
   * - north
     - ``cfg_clk_en``, ``core_rst_n``, ``cfg_rst_n``, ``tck``, ``tms``,
       ``tdi``, ``tdo``, ``trst_n``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``
     - 86
     - M5, M7
     - x = 91.4 to 177.3 um

The sample and update pins are placed at the height and on the layer of the
lane pins, and every port has a ``BUFx2`` at its pin, so the equalizer's and
the tap distribution's wires should meet them on the same tracks.

Supply and bumps
----------------

``VDD`` and ``VSS`` are pins on M9 only: 28 vertical straps a rail, 2 um wide
on a 6.4 um pitch and running the full height of the die, ``VSS`` from
x = 0.6 um and ``VDD`` from x = 3.6 um. The grid below them (M8 and M9 meshes,
M7 straps over the lanes, the lanes' M6 straps) was sized for the chip's bump
array: bumps on a 50 um pitch over the whole block, 4 columns by 10 rows
centred on the die (the first at x = 14.64 um and y = 23.4 um), ``VDD`` and
``VSS`` alternating as a checkerboard with ``VDD`` at the lower left, each
under a 16 um pad. That gives 20 bumps a rail. A different bump array, or
bumps that stop short of the block, must be analysed again, because the drop
figures below assume these bumps as the only sources.

Routing over the block
----------------------

None of M1 to M9 is free. The top routes signals on M2 to M7, and M8 and M9
carry the supply over the whole die, so the abstract blocks every metal layer
over the whole outline. Only the Pad layer above M9 is left, for the bumps and
their cuts onto the M9 straps. Chip-level wires must go round the block.

Some of the block's metal lies outside the outline, where the abstract shows
none of it. The rails on the south and north edges, on M1, M2 and M9, reach
9 nm past it, and the pads of the grid's via stacks on those rails reach
17 nm on M3, 12 nm on M4 and 23 nm on M5, at 62 places on each of these
layers, 28 on the south edge and 34 on the north. The north M5 pins reach
42 nm past the edge and ``core_clk``'s 200 nm, as the abstract shows. The top
keeps its own wires clear of the same overhang of its lanes with an
obstruction over each shape (doc/floorplan.rst, Top routing beside the
lanes). A chip-level wire beside the south or north edge needs the same, or a
keep-out of 25 nm plus the layer's spacing along those edges.
``flow/common/lane_edge_metal.py`` lists the shapes from any level's GDS and
DEF; on the top's GDS built at commit 564c48d it lists 8 on M2, 62 on M3,
62 on M4 and 99 on M5, the M5 pins among them.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Clock
     - What the chip must give
   * - ``core_clk``
     - 1.0625 GHz (0.941 ns), 100 MHz in scan shift
     - the equalizer's clock, from the same tree as the sample and update
       registers on either side
   * - ``cfg_clk_en``
     - phase of the configuration clock, on ``core_clk``
     - high in the core cycle before each rising edge of the 531.25 MHz
       configuration clock that the chip's clock controller divides from
       ``core_clk``
   * - ``tck``
     - up to 50 MHz, unrelated to the others
     - the TAP clock

``core_clk`` enters at the middle of the north edge, and the block's own tree
runs from there to the lanes and the top's registers. Every port budget
counts from the mean clock arrival at the top's registers, which the final
database's arrival report gives for SS and FF. The lanes' registers are
clocked about 40 ps ahead of it. In the release run that mean lay 560 ps (``core_clk``) and
566 ps (``cfg_clk``) after the pin at SS. The Liberty views carry the clock tree delays, and
the chip's tree must bring the equalizer's and the tap distribution's
registers to that arrival.

The configuration clock is made inside the block by clock gates on
``core_clk``, so it shares the core tree and the two domains exchange data
directly. ``cfg_clk_en`` is captured in an ordinary register on ``core_clk``,
and the block keeps its own divide-by-two phase, which it realigns to
``cfg_clk_en`` within three core cycles. If the input stops or sticks, the
phase runs on by itself, so the configuration clock never runs faster than
half rate. The AXI master must run on the chip's divided clock, in phase with
``cfg_clk_en``, and should not start a transfer until the phase has been
steady for three core cycles after reset.

Resets
------

The three resets are active low, asynchronous at the pins and independent. They
can be asserted and released in any order.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - What it does alone
   * - ``core_rst_n``
     - lanes, statistics, schedules, table back end, BIST controller
     - The lanes drop their samples and send no update while in reset.
       Statistics clear, the schedules return to gear 0, a running BIST stops
       and the adaptation enables clear. AXI accesses to any register but
       ``ID``, ``CONTROL`` and ``STATUS`` return SLVERR. Table contents are
       kept but should be reloaded. At least one core cycle low.
   * - ``cfg_rst_n``
     - AXI slave, registers, table front end
     - Every AXI ready and valid output goes low at once and the access in
       progress is dropped. All registers return to reset, which clears the
       adaptation enables. At least two core cycles low.
   * - ``trst_n``
     - test access port
     - The TAP goes to Test-Logic-Reset with IDCODE selected, and its BIST
       request drops. A BIST already accepted runs to its end.

``core_rst_n`` and ``cfg_rst_n`` each pass a synchronizer. The core side
leaves reset on the fifth core edge after ``core_rst_n`` rises, and each lane
one core cycle after that. The AXI slave and the registers leave reset on the
fourth ``cfg_clk`` edge after ``cfg_rst_n`` rises. A normal bring-up is:

1. Release ``cfg_rst_n`` and ``core_rst_n`` with ``core_clk`` and
   ``cfg_clk_en`` running.
2. Poll ``STATUS`` until the core-in-reset bit is 0.
3. Write all 256 groups of every lane through the table registers, since the
   macros power up with unknown contents.
4. Set ``SPAN`` and the four ``GEAR`` registers of each lane, then the
   adaptation enables in ``CONTROL``.

From then on the update port carries every written group, and the tap
distribution must take each one while ``upd_valid`` is high, because the port
has no backpressure. The registers are in the interface specification.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Set by
   * - functional (``func``)
     - 0
     - 0
     - the pins
   * - scan shift (``shift``)
     - 1
     - 1 to shift, 0 to capture
     - the pins, with ``core_clk`` at up to 100 MHz and the clock gates
       transparent
   * - memory BIST (``mbist``)
     - 0
     - 0
     - a write of 1 to ``BIST_CONTROL`` over AXI or ``BIST_START`` over the
       TAP. The run takes 644 core cycles with 64-word macros and 1,284
       with the 128-word macros of builds with 4 to 7 banks, and leaves
       the macros at zero.

There are 38 scan chains, four a lane and six in the top, on
``scan_in[37:0]`` and ``scan_out[37:0]``. They invert, because ASAP7's scan
flop has only an inverted output, so patterns must come from the netlist.

Port budgets
------------

Budgets count from the mean clock arrival at the top's registers. Each input
is driven as by a ``BUFx4_ASAP7_75t_R`` and each output sees 4 fF. The
external part of every path may be as short as 0 ps, since the block meets
hold on its own side.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (ps)
     - Output delay (ps)
   * - ``smp_*``
     - ``core_clk``
     - 380
     -
   * - ``upd_*``
     - ``core_clk``
     -
     - 470
   * - ``axi_*``
     - configuration clock
     - 850
     - 850
   * - ``cfg_clk_en``
     - ``core_clk``
     - 380
     -
   * - ``tms``, ``tdi``, ``trst_n``, ``tdo``
     - ``tck``
     - 8,000
     - 8,000
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - ``core_clk`` in shift
     - 8,000
     - 8,000

The sample budget assumes that the equalizer datapath abuts the west edge.
Its sample registers are clocked at the block's mean arrival and reach the pins
within 380 ps, clock to output and wire together, which leaves the block 531
ps less setup to its first register. The update budget assumes that the tap
distribution spans the lane. It gets 470 ps from the clock edge at the block's
registers to the setup of its own registers, so it must buffer each update
pin near the edge and carry the taps across the lane in that time. The
block's sample pin to update pin latency is 6 core cycles. ``core_rst_n`` and
``cfg_rst_n`` have no budget. They are asynchronous and bounded inside the
block.

Estimates and open items
------------------------

The register-file macros have a typical-only Liberty view, derated by 10%
in timing, and are taken at the specification's 1.2 mW each at full rate for
power and drop. Every figure that involves them is an estimate, which includes
the timing views of both levels and all drop figures.

``make ir-report`` sums the drop of both levels from the whole sign-off runs
in ``build/signoff-full`` and writes ``build/handoff/ir_report.rst`` with a
drop map, per lane instance and at the clock cells, at virus power and at
1.25 times. The top's analysis stands for each lane by one node a rail,
joined to the ends and the middle of the lane's M6 supply pins, so every
clock buffer of a lane reads the same top drop. In the release 1.4 run
(``runs/release_1_4_signoff.rst``, table in ``runs/ir_report.rst``) the worst
lane instance is ``u_lane7`` on ``VDD``, 1.22% of the 0.7 V supply at virus
power and 1.53% at 1.25 times (lane 0.44% and top 0.78%). The worst clock
buffer, ``u_lane7/clkbuf_0_core_clk`` on ``VDD``, reads the same 1.22% and
1.53%, against the 1.8% that the design keeps under the 2% target. The top's
own clock buffers and gates read 0.88% at 1.25 times.

Release 1.4 (commit eb9ea3a) has SIGNOFF PASS at both levels in ``signoff
run --release``, in one ``make signoff`` from an empty build folder, and the
project's own checks pass on that build (``runs/release_1_4_signoff.rst``).
Since then the top is routed clear of the lanes' metal outside their outline
(Routing over the block), so the top that make builds and hands off now
differs from release 1.4's, while the lane is the same. Its whole sign-off
runs at commit 564c48d give SIGNOFF PASS at both levels
(``runs/top_lane_edge_metal.rst``), and no release run has been made of it
yet. The README's table of targets gives that build's figures, and
``signoff/pending`` lists every open item (none).
