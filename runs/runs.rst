Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - lane, first placement
     - detailed placement
     - +23.3 (SS)
     - 0
     - -9.9 (FF, ideal clocks)
     - 0.099 (global placement)
     - not routed
     - 4,818 with macros
   * - lane, clock tree with the early macro branch
     - clock tree, repair, detailed placement
     - +28.8 (SS, estimated wires)
     - 0
     - +9.9 (FF, estimated wires)
     - not routed
     - not routed
     - 5,113 with macros
   * - lane, first routes
     - detailed route, stopped: 30 sample pins shut in by M6 straps, then north pins jogging into each other
     - not timed
     - not timed
     - not timed
     - 4,514 tracks at an adjustment of 0.25, 0 at none
     - 3 to 5, not converging
     - 5,104 with macros
   * - lane, routed (sign-off timing, first run)
     - detailed route, fill, final GDS
     - +34.3 (SS)
     - 0
     - -44.1 (shift, ``scan_en`` to SE), 80 ports without a buffer
     - 0
     - 0
     - 5,141 with macros
   * - lane, routed with port buffers and ``scan_en`` free (sign-off timing, second run)
     - detailed route, fill, final GDS and views
     - +34.7 (SS)
     - 0
     - +8.9 (FF)
     - 0
     - 0
     - 5,169 with macros, 58% of the core
   * - top, grid-only drop analysis
     - grid and current map only
     - not timed
     - not timed
     - not timed
     - none
     - none
     - die 178.64 x 480.72 um, drop 0.75% at lane pins and 1.23% in the strip
   * - top, first placement (trial lane views)
     - detailed placement
     - -259.8 (SS, AXI read)
     - -55,333
     - +3.3 (FF, ideal clocks)
     - 0.099 (global placement)
     - not routed
     - 76,763 with the lanes, own cells 34.6% of the top's rows
   * - top, second placement (statistics per lane, registered AXI read)
     - detailed placement
     - +53.7 (SS)
     - 0
     - +88.3 (FF, ideal clocks)
     - not recorded
     - not routed
     - 76,904 with the lanes
   * - lane, first whole sign-off (commit 54bd000)
     - routed, GDS, every check
     - +34.7 (func, SS)
     - 0
     - +8.9 (func, FF)
     - 0
     - 0 router violations, DRC clean on 36 of 108 windows
     - 8,846 die; IR 1.15% (limit 0.8%)
   * - top, placement on the routed lane's views, margins closed to logic
     - detailed placement
     - -10.9 (SS, ideal clocks)
     - -24.7
     - not timed
     - 0.100 (global placement)
     - not routed
     - 76,758 with the lanes, margins 23.2% used
   * - top, clock tree, registers level with the lanes
     - clock tree, repair, detailed placement; global route failed
     - +31.4 (SS, estimated wires)
     - 0
     - +9.8 (FF, estimated wires)
     - 58,407 tracks (15,720 with the margins open)
     - not routed
     - 5,464 hold buffers
   * - top, clock tree, registers 40 ps after the lanes
     - clock tree, repair, global route with seed 7, detailed route stalled
     - +33.1 (SS, estimated wires), +4.1 (SS, global routes)
     - 0
     - +10.2 (FF, estimated wires), +9.7 (global routes)
     - 0
     - 524 router violations (stopped after 20 minutes), 410 in the channel above lane 2
     - 77,318 with the lanes
   * - top, placement at a target density of 0.5
     - clock tree, repair, global route; stopped before detailed routing
     - -70.5 (SS, estimated wires), -60.3 (SS, global routes)
     - -187.0
     - +9.0 (global routes)
     - 0
     - not routed
     - 77,472 with the lanes
   * - lane, supply grid with M5 every 2.7 um and row-end straps, first try
     - detailed route, stopped: 2,262 M3 ``Rect Only`` markers at the new via stacks
     - not timed
     - not timed
     - not timed
     - 0
     - 2,262
     - not recorded
   * - lane, supply grid with M5 every 2.7 um and row-end straps
     - detailed route, fill, final GDS and views; drop estimated 0.58%
     - -18.5 (SS, the flow's own extraction)
     - -148
     - +8.2 (FF)
     - 0
     - 0
     - 5,175 with macros, 58% of the core
   * - lane, supply grid with row-end straps (sign-off drop 0.571%, 0.512% at a clock buffer)
     - detailed route, fill, final GDS and views
     - +34.7 (SS)
     - 0
     - +9.4 (FF)
     - 0
     - 0
     - 5,177 with macros, 59% of the core
   * - top, sign-off timing on the unclean route (``route_unclean``)
     - signoff slack, electrical and clocks
     - +19.9 (func, SS), -115.9 (shift, SS, ``scan_en``)
     - -0.326 ns (shift)
     - +6.8 (func, FF)
     - 0
     - 524 router violations
     - slew over on ``scan_en`` (3.94 ns) and 19 pins by up to 104 ps
   * - lane, second whole sign-off (commit b9cc956)
     - routed, GDS, every check; figures recorded
     - +34.7 (func, SS)
     - 0
     - +9.4 (func, FF)
     - 0
     - 0 router violations, DRC clean on 36 of 108 windows
     - 8,846 die; IR 0.571%; all checks pass but the record row
   * - top, statistics in their channels, control blocks in the strip
     - clock tree, repair; global route failed
     - -278.2 (SS, estimated wires)
     - -63,310
     - +0.5 (FF, estimated wires)
     - 141,708 tracks
     - not routed
     - 77,969 with the lanes, wire 1,361,022 um
   * - top, statistics in their channels, test control trees
     - clock tree, repair, global route with seed 7; stopped before detailed routing
     - +3.3 (SS, estimated wires), -43.0 (SS, global routes)
     - -103.8
     - +8.7 (global routes)
     - 0
     - not routed by the flow
     - 76,730 with the lanes at placement, wire 760,029 um
   * - top, detailed route of that global route, outside the flow
     - detailed route, stopped by the router after 5 iterations
     - -43.0 (SS, global routes)
     - -103.8
     - +8.7 (global routes)
     - 0
     - 717 router violations, 616 of 654 in the channels above lanes 1 and 2
     - as above
   * - top, the same with the BIST controller and TAP in the strip
     - clock tree, repair; global route failed
     - -106.1 (SS, estimated wires)
     - -9,064
     - +4.7 (FF, estimated wires)
     - 3 gcell edges
     - not routed
     - 77,508 with the lanes, wire 855,236 um
   * - lane, third whole sign-off (commit d52078d)
     - every check, SIGNOFF PASS
     - +34.7 (func, SS)
     - 0
     - +9.4 (func, FF)
     - 0
     - 0 router violations, DRC clean on 36 of 108 windows
     - 8,846 die; IR 0.571%
   * - top, keep-outs over the north pins, statistics held
     - clock tree, repair; global route failed
     - -193.0 (SS, estimated wires)
     - not recorded
     - not recorded
     - 1,572 nets across 1,917 tracks over lanes 0 and 1
     - not routed
     - not recorded
   * - top, keep-outs over the north pins, statistics free
     - clock tree, repair, global route; stopped before detailed routing
     - -41.5 (SS, global routes)
     - -160.4 before repair
     - +7.8 (FF, global routes)
     - 0
     - 12 in a trial route, all north pins against VSS straps
     - not recorded
   * - top, 17.28 um channels (trial, over the 10 um limit)
     - detailed route
     - +87.2 (SS, global routes)
     - 0
     - +9.9 (FF, global routes)
     - 0
     - 0
     - die 179.28 x 555.12 um, not used
   * - top, keep-outs, north pins moved clear of the grid (commit 10c61d9)
     - detailed route, fill, final database, GDS
     - +55.5 (SS, extracted)
     - 0
     - +10.1 (FF, extracted)
     - 0
     - 0
     - 77,831 with the lanes, 87% of the die
   * - top, first whole sign-off (commit 10c61d9), stopped after 93 minutes
     - every check but clocks, DRC and levels, which had not ended
     - met in every mode (no report kept)
     - 0
     - -14.3 (shift, one scan input)
     - 0
     - 0 router violations; DRC not finished
     - IR 2.95% at 78.0 mW a lane
   * - lane, fourth and fifth whole sign-off, register-file view without internal energy (commit 7a08ce7)
     - every check, SIGNOFF PASS
     - +34.7 (func, SS)
     - 0
     - +9.4 (func, FF)
     - 0
     - 0 router violations, DRC clean on 36 of 108 windows
     - 8,846 die; 32.3 mW; IR 0.512%
   * - top after the ECO, whole sign-off (commit 7a08ce7)
     - every check; 25 passed, the timing audits timed out, no record yet
     - +76.2 (func, SS)
     - 0
     - +0.3 (shift, FF), +9.9 (func, FF)
     - 0
     - 0 router violations, DRC clean on 180 of 900 windows
     - 77,834 with the lanes; IR 1.32% (VDD) and 1.23% (VSS)
   * - top, port buses named whole in the constraints (commit 2031e78)
     - detailed route, ECO, final database, GDS
     - +55.5 (SS, extracted)
     - 0
     - +10.1 (FF, extracted)
     - 0
     - 0
     - 77,834 with the lanes; the same result as before
   * - lane, sample inputs repaired against -15 ps of early input delay (commit f339d28)
     - detailed route, fill, final database, GDS, views
     - +27.8 (SS, extracted)
     - 0
     - +11.7 (FF, extracted)
     - 0
     - 0
     - 5,230 with macros (5,169 before)
   * - top trial, M7 pairs at the lane edges and middle (clone at bdee479)
     - detailed route, ECO, final; sign-off drop check only
     - +48.3 (SS, flow)
     - 0
     - +5.0 (FF, flow)
     - 0
     - 0
     - IR 1.05% (VDD) and 1.07% (VSS); 0.93%/0.99% at ``u_lane7``
   * - top, new grid on the new lane, shift ECO to 8 ps (commit f339d28)
     - detailed route, ECO (91 delay buffers), final, GDS
     - +17.6 (SS, extracted)
     - 0
     - +10.0 (FF, extracted)
     - 0
     - 0
     - 77,797 with the lanes
   * - top trial, clock branches aimed at the mean lane pin (clone at bdee479)
     - detailed route, ECO, final
     - +68.7 (SS, flow)
     - 0
     - +6.6 (FF, flow)
     - 0
     - 0
     - skew 70.1 ps (SS) and 51.6 ps (FF); flat FF hold +6.0 ps
   * - top, clock branches aimed at the mean lane pin (commit 3f8213c)
     - detailed route, ECO (10 delay buffers), final, GDS
     - +33.4 (SS, extracted)
     - 0
     - +8.0 (FF, extracted)
     - 0
     - 0
     - 77,689 with the lanes; on the flow's parasitics skew 80.4 ps (SS), flat hold +8.0 ps (func, FF) and -9.0 ps (shift, FF, 112 AXI endpoints)
   * - top trial, top registers 10 ps after the lanes (clone at 3f8213c)
     - clock tree, repair, global route; stopped before detailed routing
     - -117.5 (SS, global routes, AXI inputs)
     - not recorded
     - +9.7 (FF, global routes)
     - 0
     - not routed
     - 68 port buffers swapped for hold buffers
   * - top trial, every AXI and scan input padded 34 ps over the shift hold target
     - ECO (211 buffers), final
     - -4.2 (SS, extracted, AXI inputs)
     - -15.2
     - +8.0 (FF, extracted)
     - 0
     - 0
     - not used
   * - top, AXI and scan inputs padded 20 ps over the shift hold target (commit 8d6c91e)
     - ECO (130 buffers), final, GDS
     - +30.5 (SS, extracted)
     - 0
     - +8.0 (FF, extracted)
     - 0
     - 0
     - 77,698 with the lanes
   * - release run, lane from an empty build folder (commit 34e7a9c)
     - synthesis to GDS and views, whole sign-off, SIGNOFF PASS
     - +14.2 (func, SS)
     - 0
     - +8.0 (func, FF)
     - 0
     - 0 router violations, DRC clean on 36 of 108 windows
     - 8,846 die; 24,644 cells placed; 33.1 mW; IR 0.53% (VDD) and 0.55% (VSS)
   * - release run, top on the release lane (commit a229f3c)
     - ECO (164 pads, band buffer sizing), final, GDS, whole sign-off, SIGNOFF PASS
     - +48.7 (func, SS; flow's two-corner report -3.9)
     - 0
     - +6.6 (FF), +21.2 (shift, SS)
     - 0
     - 0 router violations, DRC clean on 180 of 900 windows
     - 89,066 die; 280.2 mW; IR 1.07% (VDD) and 1.10% (VSS); flat FF hold -0.05 ps at one endpoint
   * - clean run, both levels (commit 1e3f367, runs/clean_signoff.rst)
     - one ``make signoff`` from an empty build folder: both levels to GDS with the top's ECO (33 delay buffers on lane outputs), whole sign-off of each, SIGNOFF PASS, every own check passes
     - lane +14.2, top +48.5 (func, SS)
     - 0
     - lane +8.0, top +6.6 (FF); flat FF +6.6 (func), +3.2 (shift)
     - 0
     - 0 router violations, DRC clean on 180 of 900 windows
     - 89,066 die; 280.2 mW; IR 1.10% worst rail; 219.8 minutes in all
   * - top rebuilt without fixed hold offsets (commit 6f007b1, runs/top_flat_hold.rst)
     - synthesis to GDS with the ECO (54 pads on port nets, four of them on ``scan_en``), ``signoff run --only slack``, flat timing on the flow's extraction
     - +54.9 (func, SS; flow's one-corner report +39.4)
     - 0
     - +6.7 (FF); flat FF +9.0 in every mode
     - 0
     - 0 router violations (DRC not run)
     - 89,066 die; 6,690 of top cells; 564,534 um of wire
   * - release 1.1, both levels (commit 36e72c7, runs/release_1_1_signoff.rst)
     - one ``make signoff`` from an empty build folder with both whole runs as release runs, SIGNOFF PASS at both levels, records 18 of 18 and 19 of 19, every own check passes; 216 minutes, exit status 0
     - lane +14.2, top +54.9 (func, SS)
     - 0
     - lane +8.0, top +6.7 (FF); flat FF +6.7 in every mode
     - 0
     - 0 router violations, DRC clean on 36 of 108 and 180 of 900 windows
     - 89,066 die; 280.2 mW; IR 1.10% worst rail; 51,197 top cells with 8,005 port buffers
   * - lane with three more M5 pairs over the west column and slew repair on routed wires (development build, commit ff275d0, runs/clock_buffer_drop.rst)
     - layout to GDS, ``signoff run --only design,placement,routing,power,slack,clocks,electrical,ir``
     - +24.6 (SS)
     - 0
     - +9.4 (FF)
     - 0
     - 0 router violations (DRC not run)
     - 8,846 die; 3,303 of cells; 32.9 mW; IR 0.46% (VDD) and 0.45% (VSS), 0.27% in the west column
   * - top with M9 straps of 4 um at 10 um centred on the bumps, whole modes in the ECO (development build, commit 45bcc07, runs/clock_buffer_drop.rst)
     - synthesis to GDS with the ECO (4 pads on port nets, one on ``scan_en``), ``signoff run --only design,placement,routing,power,slack,electrical,ir``
     - +53.7 (func, SS; flow's one-corner report +39.0)
     - 0
     - +5.1 (FF)
     - one gcell edge over by one track after repair, in the channel above lane 2
     - 0 router violations (DRC not run)
     - 89,066 die; 6,793 of top cells; 581,338 um of wire
   * - release 1.2, both levels (commit 11e9828, runs/release_1_2_signoff.rst)
     - one ``make signoff`` from an empty build folder with both whole runs as release runs, SIGNOFF PASS at both levels, records 18 of 18 and 19 of 19, every own check passes; 124 minutes, exit status 0
     - lane +24.6, top +53.7 (func, SS)
     - 0
     - lane +9.4, top +5.1 (FF); flat FF +5.1 (shift)
     - none at first global route, one gcell edge over by one track after repair (channel above lane 2)
     - 0 router violations, DRC clean on 36 of 108 and 180 of 900 windows
     - 89,066 die; 278.8 mW; IR 0.91% worst rail in the top, 1.24% (1.55% at 1.25 times) at the worst clock buffer; 51,443 top cells with 8,004 port buffers
   * - lane's functional ECO of release 1.3 on release 1.2's routed lane (development build, layout at commit a8c5be6, record 86e8590, runs/release_1_3_eco.rst)
     - patched cones in, release 1.2's out, incremental route; whole lane sign-off with ``--record``, SIGNOFF PASS, 29 passed, frozen layout kept (0 cells moved or resized, 902 removed, 1,466 added, 2,751 nets rerouted)
     - +29.7 (SS; flow +13.1)
     - 0
     - +9.9 (FF)
     - none in the incremental global route after its own rerouting of 4 edges
     - 0 router violations, DRC clean on 36 of 108 windows
     - 8,846 die; 3,357 of cells; 33.4 mW; IR 0.46% (VDD) and 0.45% (VSS)
   * - release 1.3, the lane's functional ECO and the top with it (commit fc8f577, runs/release_1_3_signoff.rst)
     - one ``make signoff`` from an empty build folder: release 1.2's levels rebuilt byte for byte, the ECO on the routed lane, both whole runs as release runs, SIGNOFF PASS at both levels, frozen 7 of 7 and goals met, records 18 of 18 and 19 of 19, every own check passes; 56 minutes, exit status 0
     - lane +29.7, top +53.4 (func, SS); flat +29.7
     - 0
     - lane +9.9, top +5.1 (FF, shift); flat FF +5.1 (shift)
     - none in the ECO's incremental global route; the top's is release 1.2's
     - 0 router violations, DRC clean on 36 of 108 and 180 of 900 windows
     - 89,066 die; lane 3,357 of cells and 33.4 mW; top 282.8 mW; IR 0.92% worst rail in the top, 1.25% (1.56% at 1.25 times) at the worst clock buffer; lane 24,514 cells
   * - top, release 1.4 development build, route at its cause (runs/top_route_cause.rst)
     - global route of the clocked top with the pin keep-out at 8 and at 16 rows, three draws each, the 16-row ones through detailed routing
     - 8 rows -4.5, 16 rows +32.9, +20.7 and +20.0 (global routes after repair)
     - 8 rows -12.9, 16 rows 0
     - +9.2 to +10.0 (global routes after repair)
     - none after the congestion rounds in any draw; first routes 30,354 tracks over at 8 rows and 28,523 to 28,710 at 16 rows
     - 0 router violations in every detailed route
     - wire 696,492 um at 8 rows, 672,971 um at 16 rows
   * - release 1.4 development build, both levels (commit 512b544, runs/release_1_4_development.rst)
     - whole sign-off runs with ``--record``: lane SIGNOFF PASS; top with every ended check passed and its timing audits still running at landing; own checks pass but ``ir-clock``
     - lane +26.1 (SS); top ``slack`` passed; flat +33.8
     - 0
     - lane +9.9 (FF); flat FF +6.4
     - none at the top's global route before or after repair, no seed
     - ``drc`` passed at both levels, 0 router violations
     - 8,846 and 89,066 die; lane 32.7 mW; lane 23,988 and top 43,833 instances with 288 and 418 spares
   * - release 1.4 development build with the four RTL repairs, both levels (commits 2a6eeac and 878baf6, runs/release_1_4_development.rst)
     - whole sign-off runs with ``--record``: SIGNOFF PASS at both levels, every own check and ``ir-clock`` pass
     - lane +20.3, top +43.6 (SS); flat +25.6
     - 0
     - lane +8.8, top +12.3 (FF); flat FF +10.5
     - none at the top's global route before or after repair, no seed
     - 0 on 36 and 180 windows, 0 router violations
     - 8,846 and 89,066 die; lane 33.1 mW, top 280.6 mW; lane 24,552 and top 43,536 instances with 296 and 422 spares
   * - release 1.4, both levels laid out again with the four RTL repairs (commit eb9ea3a, runs/release_1_4_signoff.rst)
     - one ``make signoff`` from an empty build folder with both whole runs as release runs: final DEFs byte for byte as the development build, SIGNOFF PASS at both levels, records 18 of 18 and 19 of 19, every own check passes and fails its bad input; 96 minutes, exit status 0
     - lane +20.3, top +43.6 (SS); flat +25.6
     - 0
     - lane +8.8, top +12.3 (FF); flat FF +10.5
     - none at the top's global route before or after repair, no seed
     - 0 on 36 and 180 windows, 0 router violations
     - 89,066 die; lane 33.1 mW, top 280.6 mW; drop 1.53% at 1.25 times at the worst lane clock buffer, both levels
   * - top routed clear of the lanes' edge metal, both levels signed off (commit 564c48d, runs/top_lane_edge_metal.rst)
     - top route, ECO and final stages again with 1,304 obstructions over the lanes' metal outside their outline; one ``make signoff`` with ``--record``: SIGNOFF PASS at both levels, ``faults`` 1 of 1, every own check passes, ``metal-spacing`` among them; 57 minutes
     - lane +20.3, top +27.6 (SS); flat +25.6
     - 0
     - lane +8.8, top +13.2 (FF); flat FF +10.5
     - none at the top's global route before or after repair, no seed
     - 0 on 36 and 180 windows, 0 router violations; no M1 to M3 gap under 18 nm over either whole GDS
     - 89,066 die; top 280.6 mW, 43,420 instances with 422 spares; drop 1.52% at 1.25 times at the worst lane clock buffer, both levels
