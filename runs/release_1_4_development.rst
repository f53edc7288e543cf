Release 1.4: the development sign-off
=====================================

Release 1.4 lays out release 1.3's function anew, with spare cells in both
levels, the wider pin keep-out in the top and the lane's row-end corner
blockages. This record holds the whole sign-off runs of its development
build, made with ``--record`` so that ``runs/signoff.csv`` holds their
figures. The release run itself, ``make signoff SIGNOFF_RECORD=--release``
from a clean checkout, has not been made yet.

Runs
----

Both levels were built by make from commit 512b544 and signed off in
``build/signoff-full``:

.. code-block:: text

   make signoff SIGNOFF_CORES=12 SIGNOFF_RECORD=--record     (lane, 22:00 to 22:21)
   make -j2 signoff-top checks-beside-signoff SIGNOFF_CORES=13 SIGNOFF_RECORD=--record
   make ir-clock

The lane's run was made at commit 18412a5. The two commits after it change
only the top's spare flops (back on the core clock) and the top's ECO, and
make rebuilt the lane from them with the same final DEF and views, byte for
byte (lane DEF sha256 fa437fc0...). ``runs/release_1_4_layouts.sha256``
holds both levels' final DEFs of this build, which the release run must
give again.

.. code-block:: text

   SIGNOFF PASS adapt_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   top: every check that had ended passed; the timing audits (clocks,
   exceptions, constrained, sdc) were still running after 55 minutes

Three earlier top runs on the way failed and were stopped:

* the route stage stopped at -28.3 ps (repair margin of 5 ps) and later at
  -94.5 ps with spare flops on the configuration clock (runs/top_route_cause.rst);
* the first whole top run failed ``slack`` by 0.4 ps of shift-mode hold at
  FF, ``axi_wdata[15]`` to ``u_register_file.gear_setting[175]``, which the
  ECO's session had read as +8.6 ps. The ECO now pads shift-mode hold to
  15 ps. It put 59 delay buffers on the AXI and scan port nets and 100 at
  register inputs, and the worst hold in its session was 14.6 ps;
* the first lane run failed ``ir`` at 0.88% on VSS, a leaf clock buffer at a
  row end beside the north macro of bank 4, above the last M6 strap. The
  lane's grid now keeps the last 2 um of such rows free of cells, and the
  drop is 0.46% beside the clock pin again.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (``runs/release_1_3_signoff.rst``)
     - Release 1.4 development build
   * - instances as placed without spares, lane; top (``make count``)
     - 24,514; 43,439 plus 8,004 port buffers
     - 23,988; 43,833 plus 8,005 port buffers
   * - spares and tie cells, lane; top
     - none
     - 288 and 51 in 20 clusters; 418 and 84 in 42 clusters
   * - lane setup (SS), hold (FF), sign-off
     - +29.7 ps, +9.9 ps
     - +26.1 ps, +9.9 ps
   * - top setup (SS), hold (FF), sign-off on the lanes' views
     - +53.4 ps, +5.1 ps (``shift``)
     - ``slack`` 72 of 72 passed; the worst figures are in the run's report
   * - flat across the hierarchy: SS setup; SS hold; FF hold
     - +29.7 ps; +21.6 ps; +6.9 ps and +5.1 ps (``shift``)
     - +33.8 ps (lane 0's arbiter to its update stage); +26.5 ps; +6.4 ps in every mode
   * - drop at the lanes' clock buffers, both levels, 1 (1.25) times
     - 1.25% (1.56%)
     - not measured (``make ir-clock`` reads the finished top run)
   * - worst lane instance, both levels, 1 (1.25) times
     - 1.25% (1.56%)
     - not measured
   * - drop in the lane alone; in the top; power of a lane and of the top
     - 0.46%, 0.45%; 0.92%, 0.89%; 33.4 mW, 282.8 mW
     - 0.46%, 0.44% (``clkbuf_leaf_86_core_clk``); top ``ir`` passed; 32.7 mW, top ``power`` passed
   * - skew, lane SS and FF; through the hierarchy SS and FF
     - 23.4 and 16.4 ps; 80.7 and 51.4 ps
     - 17.0 and 11.6 ps; 68.1 and 42.6 ps
   * - SLVT share, lane and top, spares included
     - 10.1%, 14.6%
     - 7.7%, 12.1%
   * - top global route: first routes over; rounds to zero; left over
     - one edge a track over allowed, seed 7
     - 28,798 tracks; 8; none before or after repair, no seed
   * - DRC; router violations
     - 0 on 36 of 108 and 180 of 900 windows; 0
     - ``drc`` passed at both levels; 0 router violations
   * - die, lane and top
     - 8,846 and 89,066 um2
     - 8,846 and 89,066 um2

Project's own checks
--------------------

The checks beside the top's run passed on these layouts:

.. code-block:: text

   PASS count adapt_lane: 23,988 instances as placed without spares ... 288 spares beside
   PASS slvt adapt_lane: 7.7% SLVT of 24,327 cells, spares included
   PASS slvt adapt_top: 12.1% SLVT of 52,340 cells, spares included
   PASS skew adapt_lane SS: 17.0 ps; FF: 11.6 ps
   PASS skew hierarchy SS: 68.1 ps; FF: 42.6 ps
   PASS flat-timing SS func: setup WNS 33.8 ps, hold WNS 26.5 ps
   PASS flat-timing FF func, shift, mbist: hold WNS 6.4 ps
   PASS views layout and handoff: lane at most +1.09 ps optimistic, 0.57 ps pessimistic
   PASS views handoff: adapt_top at most +0.09 ps optimistic, 5.50 ps pessimistic (SS, TT and FF)
   PASS scan-shift adapt_lane: 4 chains, 31 spare flops on no chain
   PASS scan-shift adapt_top: 38 chains, 52 spare flops on no chain
   PASS four-state: 112 control bits known in 88 cycles from reset on, RTL and netlists

The floorplan check on the placed levels: lane 21.3 um and top 23.4 um from
the farthest cell to a spare cluster. ``make ir-clock`` had not run.

Not run
-------

The release run from a clean checkout with ``--release``, ``make handoff``
and ``make ir-report`` as a release step, and ``make checks-bad`` on these
layouts.
