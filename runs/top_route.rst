Top: global routing and the margins
===================================

The top is routed on M2 to M7 with ``flow/adapt_top/route.tcl``
(``make route-top``, six threads). As in the lane, global routing runs
without a capacity adjustment and the stage stops on any overflow. Repair
follows on the global routes, then an incremental global route that must
also end clean. Detailed routing starts only when setup on those wires is
above -25 ps and hold above -5 ps. Three global routes failed before one
passed, each from where cells stood rather than from a lack of tracks: M7
over the lanes stayed under a quarter used in all of them.

First route: logic in the margins
---------------------------------

The first global route, on the top placed again with the routed lane's
views and the scripts of the second top placement, ended with 15,720 tracks
of overflow, nearly all at the lanes' west edges. The router found 894 nets
that had to cross the edge of the area from (0.0, 302.7) to (4.6, 353.4) um,
beside lane 2, against 490 tracks across it.

That area is the west margin beside lane 2, 4.32 um wide. It was meant for
the 600 sample port buffers, but placement had filled it to 69% with 2,097
cells, most of them statistics logic and repair buffers whose nets ran
north and south between the channels (``rebuffer11114`` from the channel
above lane 2 down to (2.92, 312.93) um, for example). Those wires crossed the
sample nets where they enter the lane. The placement now makes the margins
beside the lanes one exclusive region whose members are the port buffers
and taps already fixed there, so every other cell keeps out of them.

Second route: hold buffers with nowhere to go
---------------------------------------------

With the margins kept clear, the same global route got worse: 58,407 tracks
over, on 37,138 gcell edges, still along the west edges. Hold repair after
the clock tree had added 5,464 buffers, and 2,594 of them were on the sample
inputs (``smp_window`` 2,471). The margins now refused them, so they stood
in the channels and every such sample net ran up and back. The cause is in
the clock tree's balance, and the clock tree record gives it: the top's
registers were level with the lanes' registers, and OCV on the two unshared
clock paths took about 25 ps from the sample inputs' hold. With the top's
registers 40 ps later, no sample input needs a hold buffer.

.. list-table:: Global route of the clocked top
   :header-rows: 1

   * - Run
     - Hold buffers at the clock stage
     - Overflow (tracks)
   * - margins open, registers level with the lanes
     - not counted
     - 15,720
   * - margins closed, registers level with the lanes
     - 5,464
     - 58,407
   * - margins closed, registers 40 ps after the lanes
     - 3,878
     - 2
   * - the same with the router's seed 7
     - 3,878
     - 0

The two edges left were a track over each in the channel above lane 2, at
x = 16 and 38 um, beside the lanes' north pins, where the broadcast buses to
all eight lanes turn from M7 into the channel. Of three other seeds and 300
congestion rounds, seed 7 and a capacity perturbation each cleared them.
The stage uses seed 7.

Repair on the global routes
---------------------------

Setup reads far worse on global route wires than on the placement estimate,
as in the lane:

.. code-block:: text

   worst slack max -221.213   (u_lane7/tbl_wdata[54], before repair)
   worst slack min 1.530
   worst slack max 2.601      (after repair)
   worst slack min 9.992

The first repair here padded hold to 10 ps and left one gcell edge a track
over in the incremental route. At a hold margin of 5 ps the incremental
route ended clean, although hold repair still added 5,207 buffers, most of
them on the scan inputs. ``repair_design`` spent over five minutes on
buffers against crosstalk, twice, and took them all back for want of room,
so the stage no longer calls it.

Detailed routing stalled
------------------------

The first detailed route fell from 14,977 violations to 326 in eight
iterations and then stalled between 172 and 304 for twelve more, 254 of the
262 left in one place: the bottom rows of the channel above lane 2, from
x = 4 to 20 um, right over the lane's north pins. That is the spot that
global routing had already called 151% of what detailed routing can fill.
The west ends of the channels above lanes 1 to 3 are 60 to 73% full, mostly
statistics logic and repair buffers drawn there by the lanes' north pins.
We stopped the run after 23 minutes.

A lower target density in global placement (0.5 for 0.65) spread that logic
into the strip, but the AXI read path from ``u_register_file.read_word`` to
``u_lane_statistics6.read_data`` then missed by 70 ps after the tree and by
60 ps after repair on the global routes, and the stage stopped before
detailed routing, as it should. The placement is back at 0.65. Keeping a fifth of the
tracks on M2 to M5 free over the west end of that channel made global
routing overflow at once (up to 162% at (8.0, 347.7) um), so that was
dropped too.

The last run repeats the first with a time limit of 20 minutes on detailed
routing. It stalled the same way, between 246 and 314 from the eighth
iteration on, and stopped with 524 violations, 410 of the 425 in the report
in that one place. By kind, the report holds 218 end-of-line keep-outs, 97
end-of-line spacings, 65 shorts, 19 cut spacings, 13 metal spacings, 8 corner
spacings, 4 minimum areas and 1 cut short.

The stage saves that database as ``route_unclean`` and fails.

What the picture shows
----------------------

The picture of that route (``runs/top_route.png``) shows where the crowding
comes from. The statistics blocks of all eight lanes (red) fill the
channels above lanes 1 to 5 from end to end, pulled north by their AXI read
paths, while the channels above lanes 6 and 7 are nearly empty. The table
access unit (yellow), which sends write data to every lane's table port and
takes read data back from each, lies at the west end of the channels above
lanes 1 and 2, right over lane 2's north pins, instead of in the strip. The
next placement has to hold each lane's statistics in its own channel and the
table access and register file in the strip (regions, as the margins now
have), so that the west end above lane 2 keeps only what serves that lane.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Last route
   * - global route overflow, first and incremental
     - 0 and 0 (seed 7)
   * - setup and hold on global routes before repair (ps)
     - -221.2 and +1.5
   * - setup and hold on global routes after repair (ps)
     - +2.6 and +10.0
   * - hold buffers (clock stage, route stage)
     - 3,878 and 5,231
   * - router violations
     - 524, nearly all in the channel above lane 2 at x = 4 to 20 um
   * - wire (global route, um)
     - 693,436

Not run on this database: the final views, the merged GDS and the layout
checks. Signoff's timing ran on the unclean database for a first look, and
its record gives the figures.

Statistics held in their channels
---------------------------------

For the next placement we held each lane's statistics block in the channel
above its lane with an odb region, as the margins already are, and gave
``scan_en`` and ``test_mode`` buffer trees of their own. Every placement
below was taken through the clock stage and judged at global route before
any detailed routing.

Global placement closes a region to every cell that is not a member,
whatever the region's type, so a region over a whole channel left the other
top logic (1,619 um2) with 687 um2 of rows. Each statistics region therefore
takes only the upper half of its channel (lane 0's sits in the strip at the
same height), and the lower half, over the lane's north pins, stays open.

.. list-table:: Statistics and control regions, judged at global route
   :header-rows: 1

   * - Placement
     - Setup after the clock stage (ps)
     - Global route
     - Wire (um)
   * - free (last route, above)
     - +33.1
     - clean (seed 7)
     - 693,436
   * - statistics in their channels, control blocks in the strip
     - -278.2
     - 141,708 tracks over, up to 736% at (11.4, 472.0) um
     - 1,361,022
   * - statistics in their channels, the rest free
     - +3.3
     - clean, then -43.0 ps setup after repair
     - 760,029
   * - the same with the BIST controller and TAP in the strip
     - -106.1
     - 3 gcell edges over, channels above lanes 2 and 3 at x < 20 um
     - 855,236

Holding the register file, table access, AXI slave, BIST controller, TAP and
clock and reset logic in the strip made things far worse. Every bus from
those blocks to the lanes' north pins then started at the west end of the
strip, and the repeater chains on them ran down over the west ends of lanes 0
and 1, where 2,654 nets had to cross an edge with 1,929 tracks. The lane
reset registers, also in the strip, missed by 289 ps into ``u_lane3`` at
placement.

With the statistics held and everything else free, the channels fill evenly
(509 to 626 um2 in each of channels 1 to 7, and 45 to 89 um2 in their west
36 um), and the register file spreads itself along the channels beside the
statistics it reads. Global routing ended clean. Repair on the global routes
brought setup from -325.9 ps to -43.0 ps and no further, so the stage
stopped before detailed routing. The worst path runs from the BIST
controller, which had drifted to the channel above lane 4, to the AXI read
data in the strip, a core-to-configuration path of one core cycle:

.. code-block:: text

   Startpoint: u_bist_controller.fail_copy[44]$_DFFE_PP_ (core_clk)
   Endpoint: u_axi_slave.axi_rdata[12]$_DFFE_PP_ (cfg_clk)
     -50.441   slack (VIOLATED)
   u_table_access.read_data[25]$_DFFE_PP_/D   -33.310 (VIOLATED)

Holding the BIST controller and the TAP in the strip to shorten that path
put the global route back over its limit, so ``place.tcl`` keeps the
statistics regions alone.

Test control trees
------------------

Repair had left ``scan_en`` unbuffered even with the case analysis lifted.
Its port buffer is ``dont_touch`` from the floorplan, but lifting that did not
help either: a trial repair on the placed top added no buffer to the net. ``place.tcl`` now builds a chain of ``BUFx4`` cells for
each of the two nets, one in the strip and one in each channel that has
loads, and each load joins the buffer of its own lane pitch. ``scan_en`` gets
8 buffers (4 loads in the strip, 2 in each channel) and ``test_mode`` 8 (72
loads in the strip, mostly the scan input gates). Their slew has not been
measured yet, because no database with them was routed or signed off.

Detailed route of the held placement
------------------------------------

Because the flow stopped that run on timing, we took its saved global route
database through detailed routing once, outside the flow and only to see
whether the crowding had gone. The script repeated the stage's global route
(clean again), fill and detailed route with the same settings. The router
fell from 21,996 violations to 3,724 in five iterations and then ended the
call on its own with 717 left, because the count was falling too slowly.

.. code-block:: text

   [WARNING DRT-9910] 717 violations are left after 5 rounds; this call does not close the route.
   [INFO DRT-9984] Why: the count falls too slowly to reach 0 (3627 to 2336 in 16 passes).

Of the 654 in the report, 616 lie in the channels above lanes 1 and 2, and
nearly all of those in the lowest 4 um of the channel, right over the lanes'
north pins, between x = 10 and 60 um. By kind they are 324 end-of-line
keep-outs, 141 end-of-line spacings, 105 shorts, 29 corner spacings, 29 cut
spacings, 22 metal spacings and 4 cut shorts, the same mix as before. The
regions moved the statistics out of those rows, but repair then filled them
with its own buffers: the west 30 um of the open lower half is 76 to 84% full
in the channels above lanes 1 to 4 (98 to 109 of 130 um2), mostly
``rebuffer`` cells from the timing repair and ``load_slew`` and
``max_length`` buffers. The same rows above lanes 6 and 7 are 31 to 34% full.

The next placement has to keep those rows sparse whatever fills them, for
example with a partial placement blockage over each lane's north pins, and
still close the BIST status path to the AXI read data.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Last route (free placement)
     - Statistics held, rest free
   * - global route overflow
     - 0 (seed 7)
     - 0 (seed 7)
   * - setup on global routes after repair (ps)
     - +2.6
     - -43.0, so the flow stopped
   * - hold on global routes after repair (ps)
     - +10.0
     - +8.7
   * - wire (global route, um)
     - 693,436
     - 760,029
   * - router violations
     - 524 after 20 minutes
     - 717 after 7.5 minutes, the router's own stop
   * - violations in the channels above lanes 1 and 2
     - 410 of 425
     - 616 of 654

Not run: the final views, the merged GDS, signoff's slack and electrical
checks, and so the slew of the new ``scan_en`` and ``test_mode`` trees. A
last ``make route-top`` with the scripts as they stand gave the same global
route, bit for bit, and stopped at the same -43.0 ps.

Pin keep-outs and a clean route
-------------------------------

The record above ends with the cause in plain view: wherever the rows right
over a lane's north pins held cells, whether statistics logic, the table
access unit or repair buffers, detailed routing stalled there. Every wire to
those 206 pins drops from M7 to M5 in the same 45 um and fans out on M4 and
M6, and the cells' own pins take M2 and M3 under it. ``place.tcl`` now puts
a hard placement blockage over the lowest 2.16 um (eight rows) of each
channel, from 2 um west of the first north signal pin to 2 um east of the
last, and over the same rows of the strip for lane 0. The blockage is cut
round the taps and end caps standing there. Legalization honours it too, so
repair and hold buffers keep out as well as the placed logic.

Each placement below went through the clock tree and global route before any
detailed route.

.. list-table:: Keep-outs over the north pins, judged at global route
   :header-rows: 1

   * - Placement
     - Setup after the clock stage (ps)
     - Global route
     - Setup after repair (ps)
     - Router violations
   * - keep-outs, statistics held in their channels
     - -193.0
     - overflow, 1,572 nets across an edge of 1,917 tracks over lanes 0 and 1
     - not reached
     - not reached
   * - keep-outs, statistics free
     - +35.1
     - clean, 5,055 tracks over 115%, at most 158%
     - -41.5, so the flow stopped
     - 12 in a trial route outside the flow, all at the north edge
   * - the same with the north pins moved clear of the grid
     - +18.1
     - clean, 4,799 tracks over 115%, at most 188%
     - +41.3
     - 0

With the statistics held, the region and the keep-out together left the west
ends of the channels too little room, and the buses overflowed at once. Left
free, the channels routed. The trial detailed route of the second placement
ended with 12 violations, every one between an AXI or scan pin on the north
edge and a VSS strap, for example:

.. code-block:: text

   Short  net:axi_araddr[3] net:VSS   (65.040, 496.693) - (65.064, 496.800) on Layer M5
   Short  net:axi_bresp[1] net:VSS    (59.664, 496.693) - (59.688, 496.800) on Layer M5
   [INFO DRT-9984] Why: violations at obstructions, pins or supply wires do not move.

The north pins are placed in the floorplan stage, before the grid, and some
stood on an M5 or M7 strap or beside a strap's via stack. ``pdn.tcl`` now
moves each such pin along the edge, a track at a time, to the nearest place
that keeps 0.2 um from every supply shape and one free track from the next
pin in the top 1.2 um of the die. It moved 44 of the 206 north pins, the
farthest by 0.82 um. With that, the first detailed routing call ended with no
violations in about a minute on six threads.

Note that the two free placements differ only in those pin moves, yet their
setup after repair on global routes is 83 ps apart. The repair on global
routes is that sensitive to where the repeaters fall, so the figure of one
draw says little about the next.

Wider channels, not used
~~~~~~~~~~~~~~~~~~~~~~~~

In parallel we tried channels of 17.28 um, the next multiple of 8.64 um, with
the keep-outs and the statistics free. The first try stopped at 221
violations, at the north pins and in lane 1's west margin, because an M6
strap then ran along the die's north edge. With a 19.44 um strip, which keeps
the straps 3 um off that edge, and the north pins moved, it routed clean with
+87.2 ps setup after repair. The specification allows channels of at most
10 um, so that die of 179.28 x 555.12 um is not used, and the top keeps its
8.64 um channels.

Final database
~~~~~~~~~~~~~~

The route stage repeats the router's call while the count still falls, but
one call sufficed. The final stage extracts the wires and times them with the
routed lane's views:

.. code-block:: text

   worst slack max 55.525
   worst slack min 10.133
   tns max 0.000
   Design area 77831 um^2 87% utilization.

.. list-table::
   :header-rows: 1

   * - Figure
     - Statistics held (before)
     - Keep-outs, north pins moved (now)
   * - global route overflow
     - 0 (seed 7)
     - 0 (seed 7)
   * - setup and hold after repair on global routes (ps)
     - -43.0 and +8.7
     - +41.3 and +10.4
   * - router violations
     - 717, the router's own stop
     - 0 after one call
   * - setup and hold on extracted wires (ps)
     - not reached
     - +55.5 (SS) and +10.1 (FF)
   * - instances as placed (``make count``)
     - not counted
     - 44,389 plus 7,966 port buffers

The final netlist first held 108 clock buffers whose output nets had the
buffer's own name, which a Verilog netlist cannot hold, and signoff's netlist
reader stopped on it. The clock stage now names each such net after its
buffer with ``_out`` added.

The picture (``runs/top_route.png``) shows the routed top, with the lanes in
grey and the top's cells coloured by unit.
