Release 1.4: both levels laid out again and signed off
======================================================

The run was one ``make signoff`` in a fresh clone at commit eb9ea3a, with an
empty build folder, and both whole sign-off runs made as release runs:

.. code-block:: text

   git clone <project> repo
   make signoff SIGNOFF_CORES=12 SIGNOFF_RECORD=--release
   make handoff
   make ir-report
   make checks-bad

``make signoff`` started at 10:34:33 and ended at 12:10:58, after 96.4
minutes (5,785 s), with exit status 0. The clone stayed at commit eb9ea3a
throughout, and nothing in it or in its build folder was touched by hand. The
commits after eb9ea3a change only documents and records. A CI run (``bash
.ci/run`` with an empty HOME) ran in another clone at commit 6bb23a3 from
11:52 to 12:09, beside the top's timing audits, and passed in 1,000 s.

In this one command make synthesized both levels, laid out the lane and then
the top on the lane's views, signed off the lane beside the top's layout,
signed off the top beside the project's own checks, and ran the drop check at
the clock buffers. Both final DEFs are the same, byte for byte, as the
development build's (``runs/release_1_4_layouts.sha256``):

.. code-block:: text

   build/layout/adapt_lane/final.def: OK
   build/layout/adapt_top/final.def: OK

.. code-block:: text

   SIGNOFF PASS adapt_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS adapt_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   PASS  record       18 of 18 items passed
   PASS  record       19 of 19 items passed

``lock`` is not applicable in a clone without the locked reference folder,
and the checkout of the project compares it with ``signoff lock``, which
passes. Most of the 96 minutes went to the top's timing audits.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (``runs/release_1_3_signoff.rst``)
     - Release 1.4
   * - lane setup (SS), hold (FF)
     - +29.7 ps, +9.9 ps
     - +20.3 ps, +8.8 ps
   * - top setup (SS), hold (FF), on the lanes' views
     - +53.4 ps, +5.1 ps (``shift``)
     - +43.6 ps, +12.3 ps
   * - flat across the hierarchy: SS setup; FF hold
     - +29.7 ps; +5.1 ps (``shift``)
     - +25.6 ps; +10.5 ps in every mode
   * - power of a lane and of the top (TT, virus run)
     - 33.4 mW, 282.8 mW
     - 33.1 mW, 280.6 mW
   * - drop in the lane alone; in the top
     - 0.46%, 0.45%; 0.92%, 0.89%
     - 0.44%, 0.41%; 0.88%, 0.88%
   * - worst lane instance and lane clock buffer, both levels, 1 (1.25) times
     - 1.25% (1.56%)
     - 1.22% (1.53%), ``u_lane7`` on VDD at ``clkbuf_0_core_clk``
   * - the top's own clock cells at 1.25 times
     - 0.92%
     - 0.88%
   * - skew, lane SS and FF; through the hierarchy SS and FF
     - ``core_clk``'s registers only: 23.4 and 16.4 ps; 80.7 and 51.4 ps
     - over the core tree's registers: 36.0 and 39.7 ps; 79.4 and 70.3 ps
   * - instances as placed without spares, lane; top
     - 24,514; 43,439 plus 8,004 port buffers
     - 24,552; 43,536 plus 8,005 port buffers, with 296 and 422 spares
   * - SLVT share, lane and top
     - 10.1%, 14.6%
     - 7.7%, 16.9%
   * - mutants, all modules and control, lane; top
     - 30 of 30, 19 of 20; 30 of 30, 19 of 20
     - 30 of 30, 18 of 20; 30 of 30, 19 of 20
   * - DRC; router violations
     - 0 on 36 of 108 and 180 of 900 windows; 0
     - 0 on 36 of 108 and 180 of 900 windows; 0

Every figure above equals the development build's
(``runs/release_1_4_development.rst``), as the ``record`` check confirms for
the recorded ones.

Project's own checks
--------------------

Every check beside the top's run passed (count, slvt, skew, flat timing in
all three modes at SS and FF, views at SS, TT and FF, scan shift and four
state), and so did ``make ir-clock`` after it. ``make handoff`` and ``make
ir-report`` ran, and ``runs/ir_report.rst`` and ``runs/top_ir_drop.png`` are
their output from this run. ``make checks-bad`` ran after them, with no sign-off run writing, and
exited 0: count, slvt, skew, flat timing, ir-clock, scan shift (a swapped
scan flop and a spare flop on a chain), four state, views, the floorplan
check's spoiled layout and the release-layout digest each failed their bad
input with their own verdict line, for example:

.. code-block:: text

   FAIL skew adapt_lane SS: 153.2 ps over 3714 registers (3714 of core_clk) ...
   FAIL views: adapt_lane FF: 37728 arcs, most optimistic +206.47 ps at u_lane3/upd_context[29] (output) hold rise (limit 3) ...
   FAIL release layout build/layout/adapt_lane/final.def: c5dc742acf21, the release has 0c08119eade6

Not run
-------

The floorplan check ran on the development build's placed levels (21.19 um
and 23.50 um from a spare cluster), whose final DEFs this run gives again,
and in CI, not in this run. DRC covers the windows that sign-off
draws, not the whole die.
