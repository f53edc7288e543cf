Top: the route at its cause
===========================

Releases 1.1 to 1.3 routed the top with the router's seed 7 and let one
gcell edge stay a track over, because the default draw left one or two edges
over in the channel above lane 2, beside the lanes' north pins
(runs/top_route.rst). For release 1.4 the route stage fails on any
overflowing edge, before and after repair, and keeps the router's own draw.
All runs below are on the release 1.4 development build, with the spare
cells in place. The eight-row runs used the scripts of commit 2333527 with
the seed and the tolerance taken out of the route stage, and the 16-row runs
those of commit 5ccb55a.

What crowds the channel
-----------------------

With the eight-row pin keep-out of release 1.3 and the default draw, the
first global route was 30,354 tracks over, and the router needed 25 extra
congestion rounds to bring it to zero. Its tightest spot was again at the
west end of lane 2's north edge, the gcell from (21.7, 352.3) to
(23.9, 354.5) um, at 135% of what detailed routing can fill, and 3.2% of the
die was above 100%.

We wrote the global route guides out (``scripts/diag/route_guides.tcl``) and
listed the nets over that spot and the cells beside it
(``scripts/diag/route_window.py``). Of the 31 nets in the tightest gcell, 12
go to lane 2's north pins (table write data, step starts, ``test_mode``) and
the other 19 join repeaters. The channel's cells at x < 50 um are two thirds
repair buffers (938 of 1,422 above lane 2), and they pile up right over the
keep-out: 282 cells in its first 1.08 um above lane 2, more than in any
other band of the channel's height. Traced to their ends, the repeaters there
serve the top's long north-south nets, which leave the control logic in the
strip and the first channel and run down the west side to the lower lanes:
the table write data to every lane, the select lines of the AXI read
multiplexers (64 and 96 loads), the BIST fail copies, ``bist_read`` and
``bist_clear``, and lanes' table read data and scan outputs. Every such
repeater drops a via stack from M7 to its M1 pins right where the 206 wires to
the lane's pins fan out on M4 and M6.

Fix
---

The pin keep-out now takes the lower half of each channel over the north
pins, 16 rows (4.32 um) instead of 8, and the ``scan_en`` and ``test_mode``
band buffers start at its edge. The repeaters still gather at the west ends,
now 4.3 um from the pins, so their via stacks no longer land on the fan-out.
We kept the lanes' north pins where they are. A wider pin spread would have
moved lane pins over the north macros and changed the lane's own routes and
port budgets for a congestion that lies in the top.

.. list-table:: Global route of the top, release 1.4 development build
   :header-rows: 1

   * - Keep-out, draw
     - First routes over (tracks)
     - Extra rounds to zero
     - Die above 100%
     - Setup and hold after repair (ps)
     - Router violations
   * - 8 rows, default
     - 30,354
     - 25
     - 3.2%
     - -4.5 and +10.0
     - 0
   * - 8 rows, seed 11 (global route only)
     - 30,306
     - 34
     - not read
     - not run
     - not run
   * - 8 rows, seed 23 (global route only)
     - 30,257
     - 22
     - not read
     - not run
     - not run
   * - 16 rows, default
     - 28,523
     - 9
     - 1.7%
     - +32.9 and +10.0
     - 0
   * - 16 rows, seed 11
     - 28,710
     - 18
     - 1.8%
     - +20.7 and +9.3
     - 0
   * - 16 rows, seed 23
     - 28,570
     - 9
     - 1.8%
     - +20.0 and +9.2
     - 0

Every route in the table ended without overflow, before and after repair
where repair ran, so the old one-track edge did not come back in this build
with either keep-out. The wider keep-out takes the repeaters' pile off the
pins, nearly halves the share of the die over the router's limit and leaves
the congestion rounds less to do. It also took 22,000 um of wire off the
global route (672,971 against 696,492 um) and 37 ps of setup on the global
routes, because the band buffers and repeaters no longer detour round the
crowded rows. The tightest spot is now at the south edge of lane 1, at
(12.5, 362.5) um, at 130%.

The two other draws were routed once each, through detailed routing, with
``ROUTE_SEED`` set for that run alone. The stage itself sets no seed.

Repair margin
-------------

Two later changes, the lane's row-end blockages (new lane views) and the
spare flops on the configuration clock, gave a top whose setup repair on
the global routes reached +34.3 ps and then fell to -28.3 ps after hold
repair (4,820 buffers, most on the scan inputs) and the incremental route.
The stage stopped at its -25 ps gate. The path runs from
``u_clock_reset.core_reset`` through the AXI read multiplexer to
``u_axi_slave.axi_rdata[31]``, with two BUFx2 repeaters driving 18 and 19 fF
at 102 and 111 ps of slew. The setup margin went from 5 to 20 ps, and the same
clocked database then read +41.2 ps and +6.0 ps of hold after the
incremental route. Repairing only the cells of failing paths at 5 ps read
-38.8 ps. The default draw of this layout was not routed again with
seeds 11 and 23.

Not run: sign-off on the layouts of seeds 11 and 23, and any draw of the
eight-row keep-out through detailed routing but the default one.
