Floorplan and power grid
========================

The lane is one hardened partition, placed eight times in the top. Its data
flows west to east: samples enter on the west edge, pass the error and
context unit, fan out to eight bank columns, and leave as updates on the east
edge. The floorplan follows that flow, and both power grids are sized for the
power-virus workload.

Lane size
---------

The lane was sized from its first synthesis count at 53% utilisation, counting
cells, taps and macros over the core.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - standard cells as synthesized (17,939 cells with the macros)
     - 2,478
   * - scan swap, 3,681 flops from DFFHQN to SDFH (0.073 um2 each)
     - 268
   * - taps and end caps (2,252 cells)
     - 66
   * - eight ``fakeregfile_64x64`` macros (8.36 x 28 um)
     - 1,873
   * - total
     - 4,685
   * - core at 53%
     - 8,839

Both sides are whole multiples of 2.16 um, the common multiple of the row
height (0.27 um) and the M4 pitch (0.048 um), so every row is whole and the
macros' M4 pins fall on tracks. The lane is 170.64 x 51.84 um (8,846 um2,
53.0%), which is 3.3 times as wide as it is tall. A lane of 3:1 would make
the stack of eight lanes taller than 2.5 times the top's width, so the lane is
a little wider, as in the plan. After placement and repair the lane stands at
55%, and after the clock tree, hold repair and routing at 58%.

Lane floorplan
--------------

The macros stand upright (R0) because ASAP7's gates have one direction, and a
macro may only be flipped (R0, R180, MX or MY). Two upright macros need 56 um,
more than the lane is tall, so the four north macros and the four south
macros are staggered and never share an x range. The lane is cut into a west
column of 18 um (sample register, error and context unit), eight bank columns
of 17.83 um, and an east column of 10 um (update registers). Each bank column
holds one macro at its east end and the bank's arbiter, gradient and
read-modify-write logic to the west of it, against the macro's pin edge, which
is its west edge in R0.

Banks alternate linear and product west to east, and macros alternate south
and north, so the multiplier hot spots are spread along the lane and the
first macro (bank 0, south) leaves the north-west corner free for the north
pins.

.. list-table::
   :header-rows: 1

   * - Column
     - Bank
     - Kind
     - Side
     - Macro origin (um)
   * - 1
     - 0
     - linear
     - south
     - (27.216, 0.000)
   * - 2
     - 4
     - product
     - north
     - (44.928, 23.808)
   * - 3
     - 1
     - linear
     - south
     - (63.072, 0.000)
   * - 4
     - 5
     - product
     - north
     - (80.784, 23.808)
   * - 5
     - 2
     - linear
     - south
     - (98.496, 0.000)
   * - 6
     - 6
     - product
     - north
     - (116.208, 23.808)
   * - 7
     - 3
     - linear
     - south
     - (134.352, 0.000)
   * - 8
     - 7
     - product
     - north
     - (152.064, 23.808)

Origins are on a 0.432 um grid, where sites and M5 tracks meet. South macros
sit on the south edge and north macros one M4 pitch below the north edge, so
no row shorter than a macro is left beside them. North and south macros
overlap by 4.2 um in height, and in that band each row is cut at every macro.
The end caps of each row piece are tap cells, so those short pieces are tapped
at both ends, and ordinary rows get a tap every 25 um, within the 30 um rule.

The window bus (about 570 bits) runs west to east. At every x only one macro
blocks M1 to M4, so the bus keeps at least 23.8 um of height on M2 and M4 and
runs over the macros on M6 between the supply straps.

Keep-outs are 2 um on the macros' long sides, which leaves the pin column to
the router and the hold buffers, and 1 um on their short sides. No cell is
placed there.

.. list-table:: Lane pins
   :header-rows: 1

   * - Edge
     - Ports
     - Layers
     - Placement
   * - west
     - ``smp_*`` (600)
     - M4, M6
     - along the whole edge
   * - east
     - ``upd_*`` (376)
     - M4
     - in slot order, slot 0 at the north end, each slot as ``upd_valid``,
       ``upd_context``, ``upd_taps``
   * - north
     - ``core_clk``
     - M5
     - x = 76.62 um, in the logic gap of column 4, nearest the middle of the
       edge and clear of the M5 straps
   * - north
     - every other port (206)
     - M5
     - from x = 0 to 42.9 um, west of the first north macro

Signals route on M2 to M6, and clocks on M4 to M6. The grid's straps reach the
die edge, and a pin in a strap's band is either shorted to it or shut in, so
those bands take no pin: the M6 straps (0.513 to 1.185 um in every 5.4 um)
with 0.25 um either side on the west edge, and the M5 straps (0.3 to 0.612 um)
with 0.2 um either side on the north edge. The clock pin moves east of an M5
band onto its track. The update pins are one ordered group on M4 and meet no
M6 strap.

Lane power grid
---------------

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - 0.018
     - 0.54
     - rails on every row
   * - M5
     - 0.12
     - 5.4
     - vertical straps (VSS centred at 0.3 um, VDD at 0.492 um in each pitch)
   * - M5 over the west column
     - 0.12
     - 5.4
     - three more pairs, at 3.0, 8.4 and 13.8 um, which halve the pitch over
       the sample register and error unit
   * - M5 at row ends
     - 0.12
     - one pair at each end
     - over the last 0.35 um of every row that stops beside a macro
   * - M6
     - 0.288
     - 5.4
     - horizontal straps and the lane's supply pins (VSS centred at 0.513 um,
       VDD at 0.897 um in each pitch)
   * - M5 over macros
     - 0.12
     - 2.7
     - macro grid, from 1.5 um east of the pin edge

An upright macro has horizontal M4 supply stripes. Its own grid crosses them
with vertical M5 straps and joins those to the M6 straps above. The macro grid
starts 1.5 um east of the pin edge, so no M5 strap covers the pin column,
whose pins can only be reached from M5. The regular M5 straps keep out of the
whole 2 um keep-out on the pin side.

The top feeds the lane along every M6 strap, so the drop inside the lane lies
below M6: a via to M5, up to 2.7 um of M5 strap, a stack of three vias down to
M2 (about 20 ohm) and the rail. The rails are the weak part. M1 and M2 of
0.018 um together have about 28 ohm per um, so a cell far from a via stack
sees most of its drop on the rail. A row that stops beside a macro would end
up to 5 um past the last regular strap, and the tree builder puts the macros'
clock buffers exactly there: a ``BUFx24`` (54 uA at virus activity) 4.1 um
from the stack read 6 mV on the rail alone. So every such row end gets a strap
pair of its own, placed by the grid script after the regular grid, unless a
regular pair already stands within 0.45 um. The pairs stop at the first and
last M6 straps, clear of the north pins.

Regular M5 straps every 2.7 um were tried as well. They double the via
stacks, each of which blocks M3 and M4 tracks at every rail, and setup in the
read-modify-write loop was lost with them (run record: lane supply grid for
the virus drop).

The west column, with the sample register and the error unit, draws 36% of
the lane's cell power on a tenth of its area, 3.6 times the lane's mean
density. With straps every 5.4 um its rails carried the lane's worst drop
(0.55% at a leaf clock buffer in release 1.1), so three more pairs halve the
pitch over that column alone. The west column then reads 0.27%, and the
lane's worst drop moves to the buffers beside the clock pin (run record:
drop at the clock buffers with margin). The platform's register-file
view would add 5.7 mW of clock energy to each macro, and with it the drop
was 0.571% on VDD and 0.567% on VSS, at bank 5's macro. Sign-off reads a copy
of that view without its internal energy (``scripts/macro_view.py``).

Lane clock tree
---------------

The lane's tree starts at the north pin and reaches 3,682 scan flops and the
clock pins of the eight macros. The tree builder balances it, and the
repairs that follow may not touch its buffers, so no repair trades the
balance for slack. Every register sits three buffers
below the pin: the root buffer, a branch buffer and one of about 140 leaf
buffers.

The macros are clocked early on purpose, to give the read path (240 ps clock
to output, then forward, add and saturate) more of the cycle and to spare hold
buffers on the macros' 142 inputs. A macro clock pin loads 25 fF, as much as
about 50 register clock pins, so it always has a buffer of its own and is
never hung on a tree net. Both pins of a macro share that buffer, and its input
is taken from the root buffer's net, so the macro skips the branch level of
the tree. The script finds that level by moving the input up one level at a
time and keeping the one whose arrival lies nearest 40 ps ahead of the mean
register arrival. A macro further from the root lands later, so the offsets
spread from 32 ps for bank 7 at the east end to 66 ps for bank 5 beside the
clock pin (SS).

.. list-table:: Lane clock figures on extracted wires
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - mean register arrival (ps)
     - 208
     - 121
   * - spread of register arrivals (ps)
     - 47
     - 47
   * - port registers from the mean (ps)
     - -21 to +25
     - -25 to +22
   * - macros from the mean (ps)
     - -32 to -66
     - -13 to -46

Arrivals are the mean of early and late at each register clock pin.
``scan_en`` reaches every register, so every register counts as a port
register. Signoff's own figures on the first routed lane were 34 ps of skew,
201 ps of latency at SS and at most 20 ps from the mean at the port
registers, against its bound of 5% of the period (47 ps). The top has to
match the lane's latency with its strip registers.

Top floorplan
-------------

The top is 179.28 x 496.8 um, 2.8 times as tall as it is wide. The eight
lanes are stacked in lane order, ``u_lane0`` at the north end and ``u_lane7``
on the south edge, all in R0, with 8.64 um channels between them. A strip of
21.6 um under the north edge is left for the top's own logic, and the AXI,
test, scan and clock pins sit on the north edge.

The die follows from the lane and from the grids that the lanes' pins must
stay on:

* A lane's west, north and east pins lie on its own tracks (M4 and M6 across
  the west and east edges, M5 along the north edge). They stay on the top's
  tracks only if a lane's origin is a whole multiple of the track pitches. In
  x that is 0.432 um (sites of 0.054 um, M3 at 0.036 um, M5 at 0.048 um), and
  in y it is 8.64 um (rows of 0.27 um, M4 at 0.048 um, M6 at 0.064 um). The
  same holds for a lane mirrored about the x axis only when its origin sits
  half an M6 pitch off, so every lane is placed in R0.
* The west and east margins hold the port buffers and must be about 4 um. The
  nearest multiple of 0.432 um is 4.32 um, so the die is 170.64 + 2 x 4.32 =
  179.28 um wide.
* The lane is 51.84 um (6 x 8.64 um) tall, so the lane pitch is also a
  multiple of 8.64 um. Channels of 8.64 um are the only choice between none
  and the 10 um limit. The plan's 6 um channels would have put most lanes'
  M6 pins off the top's tracks, and cut rows short.
* The strip is 21.6 um (80 rows), which gives 8 x 51.84 + 7 x 8.64 + 21.6 =
  496.8 um.

The top grid was first sized on the plan's die of 178.64 x 480.72 um. The
grid-only analysis now builds this floorplan instead (see the top power
grid below).

.. list-table::
   :header-rows: 1

   * - Part
     - y (um)
   * - north strip
     - 475.2 to 496.8
   * - lane ``n`` (``n`` = 0 to 7)
     - from 60.48 (7 - n), 51.84 um tall
   * - channel below lane ``n`` (``n`` = 0 to 6)
     - 8.64 um
   * - west and east margins
     - 0 to 4.32 and 174.96 to 179.28 in x, beside every lane

Rows run through the strip, the channels and the margins, and stop one row
and 0.432 um short of every lane, so no cell touches a lane's pin edge. Taps
stand every 25 um with end caps on every row piece.

.. list-table:: Top pins
   :header-rows: 1

   * - Edge
     - Ports
     - Layers
     - Placement
   * - west
     - ``smp_*`` (4,800)
     - M4, M6
     - each at the height and on the layer of the lane pin that it feeds, so
       lane ``n``'s ports face lane ``n``
   * - east
     - ``upd_*`` (3,008)
     - M4
     - each facing the lane pin that drives it
   * - north
     - ``core_clk``
     - M5
     - x = 89.628 um, the middle of the edge, where the clock trunk starts
   * - north
     - ``axi_*``
     - M5, M7
     - x = 2 to 87.6 um
   * - north
     - ``cfg_clk_en``, ``core_rst_n``, ``cfg_rst_n``, ``tck``, ``tms``,
       ``tdi``, ``tdo``, ``trst_n``, ``scan_en``, ``test_mode``,
       ``scan_in``, ``scan_out``
     - M5, M7
     - x = 91.6 to 177.3 um

Signals route on M2 to M7, and M8 and M9 carry only the supply. The pins
are placed before the grid, so once it is built each north pin that stands
on an M5 or M7 strap, or beside a strap's via stack, moves along the edge to
the nearest track that keeps 0.2 um from every supply shape (44 pins, by at
most 0.82 um).

Every port has a buffer (``BUFx2`` in RVT) on the row at its pin. West and
east buffers take the first free sites from the die edge inward, and north
buffers the free sites nearest the pin, so each sample and update bit runs
from the pin through its buffer to the lane along one track. The buffers are
fixed through global placement and legalized with the rest. The clock inputs
(``core_clk``, ``tck``) get the clock tree instead. The two AXI protection
inputs (``axi_awprot``, ``axi_arprot``) drive nothing and have none.

Scan inputs and outputs are gated by ``test_mode`` where the chains are made,
because a lane's scan pins lie up to 480 um from the north edge. An AND gate at
each lane's scan input pin and at the first flop of each top chain, and one at
each scan output pin, remove those paths from the functional and BIST modes,
where ``test_mode`` is 0.

Where the top's logic goes
~~~~~~~~~~~~~~~~~~~~~~~~~~

The strip was planned for 12,000 instances. The first top synthesis has
22,516 cells (3,324 um2), and 4,096 of its 6,007 flops are the error
statistics counters and shadow registers of the eight lanes, fed from each
lane's north pins. The strip holds 3,826 um2 of rows, too little for that at
any sensible density, so the top's logic spreads into the channels, each
lane's statistics mostly into the channel above its lane. Placement leaves
every unit free. Held in regions of their own, the statistics in their
channels or the control blocks in the strip, they lengthened the AXI read and
BIST status paths by 40 to 290 ps, and the buses from the strip to the lanes
overflowed global routing (see the top's routing record).

The lower half of each channel over a lane's north signal pins, 16 rows
(4.32 um) from 2 um west of the first pin to 2 um east of the last, carries a
hard placement blockage, and so do the same rows of the strip over lane 0.
Every wire to those 206 pins drops from M7 to M5 there and fans out on M4 and
M6. With cells in those rows, whether logic or repair buffers, detailed
routing stalled in that spot. Releases 1.0 to 1.3 kept eight rows clear. The
repeaters of the long north-south nets (table write data, the AXI read
selects, the BIST status and controls) then piled up against that keep-out
at the west ends of the channels, and releases 1.1 to 1.3 routed it only
with a chosen seed. With 16 rows the first global route overflows 6% less,
the congestion rounds end in 9 instead of 25, and the die area over what
detailed routing can fill drops from 3.2% to 1.7% (run record: the top's
route at its cause). The repeaters now gather just above the wider
keep-out, and the west ends of the channels above lanes 2 to 4 are 92 to 94%
full there, so that spot has little room left for hold buffers or new cells.

The margins beside the lanes hold the port buffers and taps alone. They are
one exclusive region, whose members are the fixed cells already standing
there, so placement, repair and the clock tree put nothing else in them. Left
open, they filled with statistics logic and repair buffers, whose north-south
wires crossed the sample and update nets at the lanes' edges, and global
routing overflowed at every lane. After placement the regions are used as
follows (cells, taps included, over rows):

.. list-table::
   :header-rows: 1

   * - Region
     - Rows (um2)
     - Cells (um2)
     - Use
   * - strip
     - 3,826
     - 725
     - 19.0%
   * - channels
     - 10,195
     - 4,480
     - 43.9%
   * - margins
     - 3,225
     - 748
     - 23.2%

Note that the channels then hold logic, not only repeaters and clock
buffers, and the AXI read and statistics snapshot paths cross the whole die.
The run records of the top placements give the timing that follows.

Top power grid
--------------

The top has its own rows in the strip, the channels and the margins, with the
lane's rails and M5 and M6 straps, which stop at the lanes' blockages. M7
straps run over the whole die and land on the lanes' M6 pins, and M8 and M9
meshes carry the current from the bumps. Bumps stand on a 50 um checkerboard
(VDD and VSS alternating), modelled as the M9 strap points under a 16 um pad.
The sign-off configuration takes those points as its supply sources, written
from the routed DEF by ``flow/adapt_top/bumps.py``: points every 4 um along
each M9 strap of the bump's net inside its pad, 160 for each rail. The M9
pitch divides the bump pitch, so every bump lands on the same two straps of
its net, one 2.5 um and one 7.5 um from its centre.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Spacing (um)
     - Pitch (um)
     - Share of the layer
   * - M7
     - 0.544
     - 0.096
     - 5.292 over the lanes, one pair in each margin
     - 21%
   * - M8
     - 2.0
     - 1.0
     - 6.4
     - 62%
   * - M9
     - 4.0
     - 1.0
     - 10.0, each pair centred on a bump column
     - 80%

M6 to M7 vias use a cut pitch of 0.078 um and M8 to M9 vias 0.114 um, wider
than the defaults, which break the via spacing rules.

The M7 pitch of 5.4 um is stretched to 5.292 um over the lanes, so that 33
pairs stand between the lane edges, one 0.048 um inside each edge and one
over the middle. Each margin gets one pair of its own, centred in it.
The reason is the way sign-off loads a lane. Its top analysis draws the
lane's whole current where each M6 supply pin of the abstract ends and at the
middle of that pin, so the current into a lane flows through a few M7
columns only. With pairs every 5.4 um across the die, the nearest M7 via
stood up to 1.9 um along the 0.288 um pin from those points, and about
0.3% of the top's drop at ``u_lane7`` lay in that piece of lane pin (run
record: top drop at the lanes' clock buffers).

The lanes are joined by a grid of their own that only places M6 to M7 vias
where the top's M7 straps cross the lanes' M6 supply pins. Every lane gets
330 via arrays on each rail (10 M6 straps under 33 M7 pairs), and the grid
stage fails if a lane's supply pin is on no net.

The drop limit at virus power is shared between the levels as the plan's
margins give it. The top grid may drop 1.6% at its own cells and 1.1% at
every lane supply pin, because every lane pin feeds clock buffers. The
straps were first sized by a grid-only analysis on the plan's die, with each
lane cut into tiles that draw an estimated current map and each bump a whole
pad held at the supply. That model read 0.75% at the lane pins (run record:
top grid sized by a grid-only drop analysis), where sign-off's second whole
run of the routed top read 1.23%. ``flow/adapt_top/ir_grid.tcl`` now builds the real
floorplan, feeds the grid at sign-off's points along the M9 straps and
places the lane's own abstract at sign-off's lane power (32.3 mW), and run
by sign-off's engine it followed sign-off within 0.02% on the earlier grid.
``IR_LANE_MODEL=tiles`` still cuts the lanes into tiles, which comes closer
to the current of the real lane. M7 is kept to about a fifth of its tracks,
because the top's buses to the lanes' north pins run on M7 over the lanes.

The clock buffers keep 10% of margin under the 2% target: every clock cell
of the lanes and the top must read at most 1.44% at virus power, both levels
summed (1.8% at 1.25 times). With M9 straps of 2.0 um at 6.4 um, release 1.1
read 1.57% at a lane clock buffer, 0.55% in the lane and 1.02% of the top's
at ``u_lane7``. The south lane read highest because the bump array's south
row runs through it, so the west ends of its supply pins lie 49 um from the
nearest VSS bump, and because a 6.4 um pitch put some bumps on two M9 straps
of their net and others on three. M9 carries only the supply, so its straps
are now 4.0 um wide with the layer's 1.0 um spacing for wide metal, at a
10 um pitch that divides the bump pitch, with each pair centred on a bump
column. That covers 80% of M9 instead of 62%. The top's drop at the lane
nodes, which ranged from 0.73% to 1.02%, now ranges from 0.68% to 0.79% (run
record: drop at the clock buffers with margin).

Top clock tree
--------------

The lanes' registers sit about 193 ps (SS) behind their clock pins, so the
top clocks the lane pins early and its own registers late. A trunk of our
own runs from the north pin to the die centre and splits as a binary tree
down the column of lane clock pins (x = 80.94 um). Its buffers stand in the
channels, the only rows on that column, and its wires cross the lanes on M7.

.. list-table::
   :header-rows: 1

   * - Level
     - Place
     - Drives
   * - root
     - strip, under the north pin
     - the repeater
   * - repeater
     - channel above lane 2
     - the middle buffer
   * - middle
     - channel above lane 4, nearest the die centre
     - the north and south halves, 121 um either way
   * - halves
     - channels above lanes 2 and 6
     - two pair drivers each, 60.48 um either way
   * - pairs
     - channels above lanes 1, 3, 5 and 7
     - the leaves of lanes 0 and 1, 2 and 3, 4 and 5, 6 and 7
   * - leaves
     - channel above each lane, lane 0's in the strip's lowest row
     - the lane's clock pin, about 4 um away

A pair's driver sits beside the southern lane's leaf, so the northern leaf is
one lane pitch away. A chain of buffers in front of every leaf evens that
out. The top's registers are cut into branches: the ungated registers
nearest each lane pin (the strip goes with lane 0, each lane's statistics
with the lane below their channel), and the registers behind each clock
gate. The configuration and shadow gates stand at the middle of their own
registers. Every branch starts on its lane's pair net with a chain of equal
buffers, and the tree builder fans out the end of the chain or the gate's
output. The chains are tuned a stage at a time. The lane pins are brought
to the latest of them, and each branch's mean register arrival to the mean of
the eight lane pins plus the lane's latency of 193 ps plus a lag of 40 ps,
all at SS.

The lane's latency is taken as the hierarchy read flat gives it. The
206 ps that the stage used before came from the lane's own reports, which
count the ``BUFx4`` driving cell that the lane's constraints put on the
clock port, where the top drives the pin from a leaf buffer 4 um away. Aimed
at the latest lane pin plus 206 ps, the top's registers ran 61 ps after the
lanes' instead of 40, and the skew through the hierarchy was 103.5 ps at SS
on the layout of commit bdee479 (run record: top clock skew through the
hierarchy).

A chain stage moves a branch by 25 to 35 ps, so a branch can end up to half
a stage late, and the latest branch sets the skew. After the stage counts
settle, a late branch has some of its chain stages swapped for the low-Vt
``BUFx4`` of the same size. The gain of one swapped stage is measured on
every chain first (8.3 to 8.9 ps at SS in the trial below), and the number
of stages swapped is the lateness over that gain.

The 40 ps lag is there for hold. Sample inputs are timed from the top's mean
arrival into lane pins whose clock paths share nothing with the top's
registers below the pair drivers, and 5% OCV on those two paths costs their
hold about 25 ps at FF. Level with the lanes, 2,600 of the 4,800 sample nets
needed a hold buffer, and those could not stand in the margins. After the
tuning, a sample input whose hold slack at FF is under 20 ps in the top's
own timing gets its port buffer swapped for a hold buffer (``HB2xp67``) of
the same width, so nothing new stands in the margins. The limit lies above
the repair's 10 ps because the lanes' timing views read these paths about
15 ps better than the hierarchy read flat. For the same reason the lane's
own flow repairs its sample inputs against an early input delay of -15 ps
(see the margins in the plan).

A trial of this clock stage on the layout of commit bdee479, with the top's
flow parasitics and the lane's sign-off parasitics, read 70.1 ps of skew
through the hierarchy at SS and 51.6 ps at FF, against the 100 ps target
(same run record). Seven chain stages were swapped to low-Vt and 1,230 port
buffers to hold buffers in that trial. The figures of the current layout
are in the clock stage's log and the final stage's arrival report.

.. list-table:: Flat clock arrivals at SS in that trial
   :header-rows: 1

   * - Figure
     - Arrival (ps)
   * - lanes' registers, mean
     - 523.5
   * - top's registers, mean
     - 557.8
   * - earliest register (``u_lane7``)
     - 495.8
   * - latest register (a statistics shadow register)
     - 565.9

The top's registers ended 34 ps after the lanes' mean, a little under the
40 ps aimed for, because the fine tuning only brings late branches forward.

``tck`` has its own small tree from its pin.

Spare cells
-----------

Both levels carry spare cells, so that a later functional change can be made
in the metal layers alone, with every cell where it stands. They serve no
function until such a change connects them. About 1% of each level's placed
instances is kept in spares, in clusters close enough to every cell that a
changed net stays short.

.. list-table:: Spare cells in release 1.4
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - instances as placed, without spares (``make count``)
     - 24,552
     - 43,536, plus 8,005 port buffers
   * - clusters (dense)
     - 20 (12)
     - 42 (11)
   * - spares
     - 296 (1.21%)
     - 422 (0.97%)
   * - tie cells
     - 52
     - 84
   * - cluster grid
     - 10 x 2 over the core
     - 5 along each channel, 7 along the strip
   * - farthest cell from a cluster centre, as placed
     - 21.2 um
     - 23.5 um in the channels and the strip

The lane's grid pitch is 17.1 um by 25.9 um, so a cell is at most 8.5 um and
13.0 um from its cluster's point, 21.5 um in all. The top's channels are 8.64
um tall and 179.3 um wide, so five clusters a channel leave at most 17.9 um
and 4.3 um, and the 21.6 um strip needs seven. Points that fall on a macro
move sideways to the nearest row, up to 6 um. With eight columns that left a
cell at the south edge between banks 2 and 3 25.6 um from a cluster, so the
lane has ten, and reaches 21.2 um as placed. The cells in the margins beside
the lanes are the exception, port buffers and a few hold buffers, up to 73 um
from a cluster at the south end of lane 7's margin, which has no channel below
it. The floorplan check (``make check-floorplan``) measures the distance on
the placed layout and allows 25 um outside the margins. Counts come from the
layouts of commit 878baf6 (runs/release_1_4_development.rst): ``make count``
on the final layouts, the placement stage's ``place_spares.rpt`` and ``make
check-floorplan`` on the placed ones. Which clusters take the dense mix
follows the placed register centres, so their number can move by one from
layout to layout.

Mix
~~~

A cluster holds one of two mixes. The cluster nearest the centre of an
error unit, a bank arbiter or a bank's read-modify-write stage (the
``lane_update_stage``) takes the dense mix in the lane, and the cluster
nearest the AXI slave, the register file, the table access unit or a lane's
statistics takes it in the top. The centres come from the units' registers, because only
registers keep their hierarchical names after synthesis.

.. list-table:: Cells per cluster
   :header-rows: 1

   * - Cell
     - Lane, base
     - Lane, dense
     - Top, base
     - Top, dense
   * - ``INVx2``
     - 2
     - 3
     - 1
     - 2
   * - ``BUFx4``
     - 1
     - 2
     - 1
     - 1
   * - ``NAND2x1``
     - 1
     - 3
     - 1
     - 2
   * - ``NOR2x1``
     - 1
     - 3
     - 1
     - 2
   * - ``AOI22x1``
     - 1
     - 2
     - 1
     - 1
   * - ``OAI22x1``
     - 1
     - 1
     - 1
     - 1
   * - ``XOR2x1``
     - 1
     - 1
     - 1
     - 1
   * - ``AO22x1``
     - 1
     - 1
     - 1
     - 1
   * - ``DFFHQNx1``
     - 1
     - 2
     - 1
     - 2
   * - total
     - 10
     - 18
     - 9
     - 13

The kit has no two-input multiplexer, so an ``AO22x1`` with the select on
one input pair and its inverse, from a spare inverter, on the other stands
in for one. The gates are LVT, which is faster than the RVT that most of
the design uses and leaks far less than SLVT. A metal-only change cannot
swap a spare's Vt, and a spare that ends up on a near-critical path needs
the speed. The flops are RVT, as the design's own flops are. The SLVT share
(``make slvt``) counts the spares among the cells.

Connections
~~~~~~~~~~~

Every gate input is tied low by the cluster's own ``TIELOx1`` cells, one
for each 16 inputs, and every output is left open. Tied inputs keep the
gates out of any unknown state, so the four-state check and the power
analysis see fixed values. Gates, tie cells and tie nets are ``dont_touch``,
so that no repair resizes, buffers or removes them.

The spare flops are ``DFFHQNx1``. Their clock pins are joined to the ungated
core clock (``core_clk``) before the clock tree is built, so the tree builder
balances them with every other register, and a change needs only to connect
``D`` and ``QN``. The AXI slave and the register file run on the configuration
clock, behind the clock gates ``u_cfg_gate_slave`` and
``u_cfg_gate_registers``. A spare flop that stands in for one of their
registers takes the configuration edge through a spare gate as an enable on
its ``D``, and its path is then timed at the core rate. We tried putting the
second flop of those clusters on the gated nets. The gated trees then reached
out to the clusters, and the top's setup on the global routes fell to -94.5
ps, against +39.2 ps without, in one placement each, so every spare flop stays
on ``core_clk``. ``D`` is tied low. The flops are left free of ``dont_touch``,
because the tree builder stops on a ``dont_touch`` sink. The plain flop has no
reset pin. Apart from the reset synchronizers, the design resets its registers
through their data input, so a spare flop that replaces a reset register takes
the reset through a spare gate on ``D``. The flops have no scan pins either,
and they stay off the scan chains. A chain through the spares would change
with every ECO, and a metal-only change cannot turn a spare into a scan flop,
so a used spare flop is left unscanned.

Insertion and use
~~~~~~~~~~~~~~~~~

The placement stage of each level inserts the spares after global placement
and the scan chains (``flow/common/spares.tcl``). It sets each cluster at its
grid point, moved to the nearest row where a macro or a lane stands on the
point, and the detailed placement legalizes the clusters with the rest. The
names are ``spare_cNN_KIND_I`` for a spare (``spare_c09_nand2_1``),
``spare_cNN_tie_I`` for a tie cell and ``spare_cNN_low_I`` for its net, so
the checks and a later change find them by the prefix ``spare_``.

A cluster serves a change of 9 to 18 gates and one or two flops, and a
whole level about 290 (lane) or 420 (top) spares. A change the size of release
1.3's (1,002 gates and 464 repair buffers in the error unit) therefore needs
a new layout, as release 1.4 is, and the spares are for the small fixes after
a release. The lane's ECO stage (``flow/adapt_lane/eco.tcl``) still places
new cells, and the path that maps a change onto spares, with sign-off's
check that the base layers are kept, comes with the first metal-only change.

A metal-only change takes the nearest free spare of the kind it needs,
lifts its ``dont_touch``, disconnects its inputs from the tie net and
connects them and the output to the changed nets. Only the touched nets are
routed again, and no cell moves, so the base layers of the released layout
stay as they are. Sign-off's ``[frozen]`` table then holds the placement and
the clock tree of the release, since a spare flop's clock pin is already on
the tree.

Top routing beside the lanes
----------------------------

The lane's grid has a via stack from the M2 rail up to M5 at every strap
crossing, the rails on the lane's south and north edges included. Those rails
lie on the outline, half in and half out, and so do the stacks' pads: they
reach past the outline by 9 nm on M2, 17 nm on M3, 12 nm on M4 and 23 nm on
M5, at 51 places on each edge's M3 to M5. The lane's abstract ends at the
outline and shows none of it. The top's router once ended an M3 wire at a via
14 nm above such an M3 pad of ``u_lane2`` (doc/checks.rst, Metal spacing).

``flow/common/lane_edge_metal.py`` reads the routed lane's GDS and lists
every shape, or part of one, on M2 to M7 that lies outside the outline: 10 on
M2 and 51 each on M3, M4 and M5 for the lane of this commit. The top's route
stage, before global routing, puts an obstruction over each of them in every
lane, 1,304 in all, so the router keeps each layer's spacing from them as
from any fixed shape. The lanes are placed unturned, so a shape moves by its
lane's origin, and the stage fails if a lane is turned. The list is a build
file whose content is in the route stage's stamp, so the top is routed again
when the lane's edge metal changes. The obstructions stay in the top's
databases and DEFs for the ECO stage's routing; the GDS merge does not
stream them.

Top ECO
-------

The routed top goes through one ECO stage (``flow/adapt_top/eco.tcl``)
before its final database, for what the route stage cannot see. The scan
outputs get buffers beside their ports. The clock stage moves the clock gates
beside their registers, so every ``scan_en`` and ``test_mode`` load joins the
tree buffer of its own band again. The north band's buffer then drives every
scan gate along the north edge, about 75 loads for ``test_mode``, and the next
band's buffer at the far end of its net. A band buffer with more than 16 loads
is made a BUFx12f. A BUFx2 there gave 0.47 ns of slew, and a BUFx6f left
0.34 ns at the next band's buffer in sign-off's timing, against its limit of
0.32 ns.

The functional constraints hold ``scan_en`` and ``test_mode`` at 0 and time
the AXI inputs against ``cfg_clk``, so no earlier repair has seen the shift
mode's paths from the scan and AXI inputs. The session reads the shift
constraints in place of the functional ones. A constraints file read on top
of another keeps what the first one set, so every clock (and with it the port
delays and exceptions that name it) and every case value is removed first
(``read_mode_constraints`` in ``flow/adapt_top/procs.tcl``). Release 1.0
kept the functional case value on ``scan_en``, so no path from it was timed,
which is why it put six fixed buffers there. Release 1.1 cleared that value
alone and still kept the functional mode's ``cfg_clk`` on the gates, which
the shift constraints do not have. Under the shift constraints at FF, the AXI
and scan inputs first get delay buffers on their port nets, ahead of the port
buffers, until their hold is 8 ps, and then each endpoint with less than 8 ps
of hold gets a delay buffer in front of its pin, one at a time. The target is
8 ps because sign-off reads shift-mode hold at FF up to 2.9 ps worse than the
flow, and the earlier target of 2 ps left 0.3 ps at sign-off (run record:
flat timing in every mode, and the flow against sign-off). On the release 1.1
layout ``scan_en`` read -43.0 ps and took four buffers, and the port nets
took 54 buffers in all, against 164 with the old margins (commit b71a663).
With the modes swapped whole, the release 1.2 layout's ``scan_en`` read
+5.3 ps and took one buffer, and the port nets four in all. Release 1.0
also padded the AXI and scan inputs 20 and 34 ps beyond the target and every
top register fed from a lane 30 ps beyond it, for what flat timing read
then. Both came from flat timing itself (its port reference, and lane edge
nets without wires), and went once flat timing was mended
(runs/view_accuracy.rst, doc/constraints.rst). Only the
new, resized or moved cells are legalized, with the others locked (a
resized cell is not locked, or it would overlap its neighbour), and only
their nets lose their wires and are routed again. The rows are then filled
with the same procedure as the route stages of both levels
(``flow/common/fill.tcl``).

Lane views
----------

The top is placed with an abstract and timing views of the lane, written from
the routed lane (``final``) with extracted wires and the clock tree in place,
each corner in a session of its own.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - abstract (LEF)
     - the lane's outline, its signal pins as placed (M4, M5, M6), its M6
       supply straps as ``VDD`` and ``VSS`` pins, and blockages over the whole
       lane on M1 to M6
   * - timing (Liberty), SS, FF and TT
     - one corner a session, from the functional constraints without a
       driving cell on the inputs, which would otherwise be counted into every
       arc

The written abstract also carries the lane's M1 and M2 rails and M5 strap
ends as supply pins, and its blockages stand out of the lane by the rails'
half width. We keep only the M6 straps as supply pins and clip the blockages
to the outline, so the top joins the lane from M7 alone and nothing of the
lane reaches into a channel.

Pictures
--------

.. figure:: ../runs/lane_place.png

   The placed lane, with the M5 and M6 straps and the staggered macros.

.. figure:: ../runs/lane_route.png

   The routed lane. Registers are coloured by bank (0 to 7: red, green,
   yellow, blue, orange, purple, cyan, magenta), then the sample register
   (lime), error unit (pink), update port (teal), clock buffers (lavender),
   hold buffers (brown) and spare cells (white). Other logic is dark grey and
   the macros are light grey.

.. figure:: ../runs/top_place.png

   The placed top, lanes stacked north to south, with the supply grid left
   out.

.. figure:: ../runs/top_route.png

   The routed top after the ECO, with no router violation. The lanes are
   dark grey. The top's cells are
   coloured by unit: statistics (red), AXI slave and register file
   (green), table access (yellow), step schedules (blue), BIST and TAP
   (orange), clock and reset (purple), clock tree (cyan), port buffers
   (magenta) and spare cells (white).
