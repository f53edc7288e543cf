Release 1.4: the development sign-off
=====================================

Release 1.4 lays out release 1.3's function anew, with spare cells in both
levels, the wider pin keep-out in the top and the lane's row-end corner
blockages, and with four repairs of the RTL. This record holds the whole
sign-off runs of the development build that the release run must give again,
made with ``--record`` so that ``runs/signoff.csv`` holds their figures.

The repairs
-----------

Each repair came with a test that fails on the RTL before it (commit 49097af)
and passes after it:

* The BIST's address counter was 6 bits and ended at word 63, so the
  128-word macros of builds with 4 to 7 banks kept words 64 to 127. It is
  now as wide as the macro address. ``+test=bist_words`` in the 4-bank build
  failed with 16 errors (``done`` after at most 647 core cycles, groups 4 to 7
  still holding their taps) and now reads every group as zero after 1,284
  cycles.
* The reset synchronizers' plain pair sampled the pin, so a two-cycle
  ``cfg_rst_n`` in the gap of a cfg phase change was never seen. The pair now
  samples the asynchronously cleared pair. ``reset_pulses`` failed with 26
  errors at exactly the two gap placements (``CONTROL`` still read ``0x5A``,
  and a W beat completed against an AW address taken before the pulse).
* Operations granted during a BIST stayed valid in the update stage and
  forwarded from one another through the run. They are now dropped at S4 and
  the write-back register. ``bist_traffic`` failed with 73 errors (the first
  update after the run carried ``0xf6fdbf6fdb`` for ``0xffffffffff``).
* A core reset cleared ``done`` and the fail copy on one edge, while the
  TAP's done qualifier lags by two tck flops. The copy now changes only when
  a run ends. ``bist_tap_reset`` failed with 4 errors (a capture of
  ``done`` with cleared fail bits at the first and second TCK edge after the
  reset).

The skew check was widened at the same time to one spread over every register
of the core tree, ``cfg_clk``'s registers among them, with the macros' offset
in its verdict line.

Runs
----

Both levels were built by make in a clean clone at commit 2a6eeac, with an
empty build folder, and signed off in its ``build/signoff-full``. The commits
up to 878baf6 change only the skew check and documents, so the clone was
brought to 878baf6 before the top's run and its checks:

.. code-block:: text

   make build/layout/adapt_top/final.gds                          (08:44 to 08:55)
   make signoff-lane SIGNOFF_CORES=12 SIGNOFF_RECORD=--record     (08:55 to 09:10)
   make -j2 signoff-top checks-beside-signoff SIGNOFF_CORES=13 SIGNOFF_RECORD=--record
                                                                  (09:10 to 10:34)
   make ir-clock

.. code-block:: text

   SIGNOFF PASS adapt_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS adapt_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

``lock`` is not applicable in a clone without the locked reference folder.
The top's timing audits took 5,041 s of its 84 minutes. The final DEFs'
digests are in ``runs/release_1_4_layouts.sha256`` (lane c5dc742a..., top
14d28eda...).

The build at commit 512b544, before the repairs, had SIGNOFF PASS at the lane
(setup +26.1 ps, hold +9.9 ps), and its top run was stopped in its timing
audits after 55 minutes with every other check passed.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (``runs/release_1_3_signoff.rst``)
     - Release 1.4 development build
   * - instances as placed without spares, lane; top (``make count``)
     - 24,514; 43,439 plus 8,004 port buffers
     - 24,552; 43,536 plus 8,005 port buffers
   * - spares and tie cells, lane; top
     - none
     - 296 and 52 in 20 clusters; 422 and 84 in 42 clusters
   * - lane setup (SS), hold (FF), sign-off
     - +29.7 ps, +9.9 ps
     - +20.3 ps, +8.8 ps
   * - top setup (SS), hold (FF), sign-off on the lanes' views
     - +53.4 ps, +5.1 ps (``shift``)
     - +43.6 ps, +12.3 ps (every mode)
   * - flat across the hierarchy: SS setup; SS hold; FF hold
     - +29.7 ps; +21.6 ps; +6.9 ps and +5.1 ps (``shift``)
     - +25.6 ps (lane 5's bank 6 arbiter to its update stage); +28.0 ps; +10.5 ps in every mode
   * - drop at the lanes' clock buffers, both levels, 1 (1.25) times
     - 1.25% (1.56%)
     - 1.22% (1.53%) at ``u_lane7/clkbuf_0_core_clk`` on VDD
   * - worst lane instance, both levels, 1 (1.25) times
     - 1.25% (1.56%)
     - 1.22% (1.53%), ``u_lane7`` on VDD: lane 0.44% and top 0.78%
   * - drop in the lane alone; in the top; power of a lane and of the top
     - 0.46%, 0.45%; 0.92%, 0.89%; 33.4 mW, 282.8 mW
     - 0.44%, 0.41%; 0.88%, 0.88%; 33.1 mW, 280.6 mW
   * - skew over the core tree's registers, lane SS and FF; through the hierarchy SS and FF
     - registers of ``core_clk`` only: 23.4 and 16.4 ps; 80.7 and 51.4 ps
     - 36.0 and 39.7 ps; 79.4 and 70.3 ps
   * - macro clock pins from the register mean, lane SS; hierarchy SS
     - not measured
     - -62.8 to -35.5 ps; -74.3 to -37.1 ps
   * - SLVT share, lane and top, spares included
     - 10.1%, 14.6%
     - 7.7%, 16.9%
   * - DRC; router violations
     - 0 on 36 of 108 and 180 of 900 windows; 0
     - 0 on 36 of 108 and 180 of 900 windows; 0
   * - die, lane and top
     - 8,846 and 89,066 um2
     - 8,846 and 89,066 um2

The lane's skew doubled against the build before the repairs (17.0 and 11.6
ps) with the same clock-tree script. Its cause was not looked into, and the
figure stays under the 80 ps target. Counting
``cfg_clk``'s 1,333 registers adds 5.3 ps at SS and 19.4 ps at FF through
the hierarchy, where they end latest (``core_clk`` alone 74.1 and 50.9 ps).

Project's own checks
--------------------

The checks beside the top's run passed:

.. code-block:: text

   PASS count adapt_lane: 24,552 instances as placed without spares ... 348 spares in 20 clusters (264 gates, 32 flops, 52 tie cells)
   PASS count adapt_top: 43,536 instances as placed without spares ... plus 8,005 port buffers ... 506 spares in 42 clusters (369 gates, 53 flops, 84 tie cells)
   PASS slvt adapt_lane: 7.7% SLVT of 24,900 cells, spares included
   PASS slvt adapt_top: 16.9% SLVT of 52,047 cells, spares included
   PASS skew adapt_lane SS: 36.0 ps over 3714 registers ... FF: 39.7 ps
   PASS skew hierarchy SS: 79.4 ps over 36173 registers (34840 of core_clk, 1333 of cfg_clk) ... FF: 70.3 ps
   PASS flat-timing SS func: setup WNS 25.6 ps ... hold WNS 28.0 ps
   PASS flat-timing FF func, shift, mbist: hold WNS 10.5 ps
   PASS views layout and handoff: lane at most +1.86 ps optimistic, 0.64 ps pessimistic (SS, TT and FF)
   PASS views handoff: adapt_top at most +0.19 ps optimistic, 1.10 ps pessimistic (SS, TT and FF)
   PASS scan-shift adapt_lane: 4 chains of 919 to 921 flops, 32 spare flops on no chain
   PASS scan-shift adapt_top: 38 chains of 919 to 1067 flops, 53 spare flops on no chain
   PASS four-state: 112 control bits known in 88 cycles from reset on, RTL and netlists
   PASS ir-clock instances at 1.25x: 1.53% of 0.7 V, at most 3.00%, at u_lane7 VDD: lane 0.44% + top 0.78%

The count check's spares include the tie cells, which the placement report
gives apart (296 and 52 in the lane, 422 and 84 in the top). The floorplan
check on the placed levels (``make check-floorplan check-floorplan-top``)
passed with the farthest cell 21.19 um from a spare cluster in the lane and
23.50 um in the top, and failed on its spoiled layouts.

Not run here
------------

``make checks-bad``, ``make handoff`` and ``make ir-report`` as release
steps; the release run makes them.
