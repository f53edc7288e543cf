The top routed clear of the lanes' edge metal
=============================================

The fault
---------

On the release 1.4 layouts (commit d80f040, the top's final DEF as in
``runs/release_1_4_layouts.sha256``), one M3 gap of the top was under the
kit's 18 nm: 14.0 nm at (20.817, 354.264) um. An M3 wire of the top ran down
the channel above ``u_lane2`` and ended at a via (its M3 pad from y =
354.271 um), and below it lay the M3 pad of one of the lane's grid vias
(354.223 to 354.257 um), which reaches 17 nm past the lane's north edge at
354.240 um. The wire's end is 18 nm wide and the pad's side 90 nm long, a
tip-to-side gap, so sign-off's deck, which drops markers at edges of 36 nm or
less, passed it. The top's DRC with the draw of seed 15, whose windows are
meant to cover that place, passed as well; this run did not confirm which
window held it (``signoff run signoff/adapt_top.toml --only drc --seed 15``):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1290 s
           note: the deck ran on 180 of the die's 900 windows; --seed draws others

The project's new metal-spacing check (doc/checks.rst, Metal spacing), run as
a draft on that GDS, found this gap and no other under 18 nm on M1 to M3 in
either level.

The cause
---------

The lane's grid joins its M2 rails to the M5 straps by via stacks, those on
the rails of the south and north edges included, and those rails lie on the
outline. Read from the routed lane's GDS, the lane's metal outside its
outline is 9 nm on M2 (the rails), 17 nm on M3, 12 nm on M4 and 23 nm on M5
(the stacks' pads, 51 on each layer). The lane's abstract ends at the outline,
so the top's router knew nothing of it.

The change
----------

Commit b3e51ff: ``flow/common/lane_edge_metal.py`` lists those shapes, and
the top's route stage puts an obstruction over each in every lane before
global routing (doc/floorplan.rst, Top routing beside the lanes). Only the
top's route and later stages ran again; the lane, the top's floorplan,
placement and clock tree are unchanged.

.. code-block:: text

   lane edge metal: M2 10, M3 51, M4 51, M5 51
   Lane edge metal: 1304 obstructions
   Global route: 0 overflowing gcell edges
   Global route after repair: 0 overflowing gcell edges
   [INFO DRT-0199]   Number of violations = 0.

The route stage's repairs at global route took a different course on the
changed routes: the top has 116 fewer instances as placed (43,420), its SLVT
share fell from 16.9% to 15.1%, and setup at SS from +43.6 to +27.6 ps. The
top's final DEF of this build has the SHA-256
``1be644e7aaf45927bb6a369b8dfbeebeda8ed0c7649c00e8d1f84bbbe06fcff4``; the
lane's is release 1.4's.

Sign-off
--------

One ``make signoff SIGNOFF_CORES=12 SIGNOFF_RECORD=--record`` at commit
564c48d, in the development build, 57 minutes, exit status 0. The faults
check ran for the first time, with the fault of ``signoff/adapt_top.toml``.

.. code-block:: text

   SIGNOFF PASS adapt_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS adapt_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
   PASS  faults       1 of 1 items passed, 98 s
   PASS metal-spacing adapt_top M3: no gap under 18 nm in 691,839 merged shapes
   NOTE metal-spacing adapt_top M3: 10989 gaps under 25 nm of M3.S.2, not judged, ...

``make checks-bad`` then ran on this build (5 minutes, exit status 0), and
every check failed its bad input, ``metal-spacing`` with
``FAIL metal-spacing metal_tip_gap M3: 1 gaps under 18 nm, 14.0 nm at
(0.817, 0.264) um``. ``record`` is not applicable in a run that writes
``runs/signoff.csv``. The
top's ``drc`` read the windows of the default seed, 180 of 900, with no
violation; the metal-spacing check read the whole GDS of both levels.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (``runs/release_1_4_signoff.rst``)
     - This build
   * - top setup (SS), hold (FF), on the lanes' views
     - +43.6 ps, +12.3 ps
     - +27.6 ps, +13.2 ps
   * - flat across the hierarchy: SS setup; FF hold
     - +25.6 ps; +10.5 ps
     - +25.6 ps; +10.5 ps
   * - top power at virus traffic; drop VDD, VSS
     - 280.6 mW; 0.88%, 0.88%
     - 280.6 mW; 0.87%, 0.88%
   * - drop at the worst lane clock buffer, both levels, 1 and 1.25 times
     - 1.22%, 1.53%
     - 1.22%, 1.52%
   * - top's own clock cells at 1.25 times
     - 0.88%
     - 0.90%
   * - skew through the hierarchy, SS and FF
     - 79.4 ps, 70.3 ps
     - 77.3 ps, 67.7 ps
   * - top instances as placed; spares
     - 43,536 plus 8,005 port buffers; 422 and 84 tie cells
     - 43,420 plus 8,005 port buffers; 422 and 84 tie cells
   * - SLVT, top
     - 16.9%
     - 15.1%
   * - views, most optimistic and pessimistic: lane; top
     - 1.86 and 0.64 ps; 0.19 and 1.10 ps
     - 2.24 and 0.63 ps; 0.12 and 1.06 ps
   * - top mutants: all; control
     - 30 of 30; 19 of 20
     - 30 of 30; 19 of 20
   * - top coverage: lines; branches
     - 99.4%; 94.0%
     - 99.4%; 94.0%

The lane's figures are release 1.4's, since the lane did not change. The
lane's views are compared in the top's conditions, which the new routes moved
(+2.24 ps at ``u_lane1/scan_in[2]``, against 3 ps).

.. image:: top_route.png
   :width: 150
   :alt: routed top level after the change
