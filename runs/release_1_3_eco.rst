Release 1.3: the lane's ECO
===========================

Release 1.3 changes one rule of the lane's error unit: a symbol whose error
is exactly zero no longer moves its level (``eco/01-rtl.patch``). The RTL of
release 1.2 is frozen, so the change went in as an ECO on release 1.2's routed
lane, which make rebuilds byte for byte from the frozen scripts
(``runs/release_1_2_layouts.sha256``). The top's logic and layout did not
change.

The cone
--------

The patched RTL was synthesized with the frozen script and constraints
(18,130 cells against release 1.2's 17,854). Synthesis names gates afresh,
so ``flow/adapt_lane/eco_cone.py`` finds the cones to copy by register name.
The patch takes the 64 level registers, whose next state changed, and the four
error-sign registers ``u_error.s1_neg``, whose function did not change but
which share the levels' comparators. With the error signs in the patch, the
old comparators lose every load and can go (review E3). The other 5,235 sinks
of the new netlist (register and macro inputs and output ports) agree with
release 1.2's under 1,024 random patterns at their registers, so the list
misses no register whose function changed. Sign-off's equivalence check then
proves the ECO's netlist equal to the new synthesis.

.. list-table::
   :header-rows: 1

   * - Cone
     - Cells
     - Area (um2)
   * - release 1.2, removed (888 from synthesis, 10 from timing repair's
       logic rebuilds, 4 repair buffers)
     - 902
     - 91.9
   * - new, from the patched synthesis
     - 1,002
     - 102.8

The new cones read only registers: ``level`` and ``reset_n`` in the error
unit and ``s0_soft``, ``s0_decision``, ``s0_valid`` and ``s0_level_shift`` in
the sample register. No port and no tie cell is among their inputs.

Where the new cells go
----------------------

The old cones lie in the west column of the lane, x 2.9 to 24.9 um over the
full height (1,104 um2). After their 902 cells and the row fill were taken
out, 332 um2 of that box was free (30%), three times the new cones' area.
That is the lane's densest and hottest region (``runs/clock_buffer_drop.rst``),
so the new cells were not spread further: each starts at the mean position of
the placed pins on its nets, and the legalizer moves the new cells alone into
free sites, with every release 1.2 cell locked. 65 new cells went more than a
row from their start, at most 5.8 um. ``runs/lane_eco_route.png`` shows the
new cells in red, the sample register in green and the rest of the error unit
in yellow. They fill the south half of the column, where the error unit's
comparators stood.

.. image:: lane_eco_route.png

Repair and routing
------------------

The new cells arrive at synthesis sizes, which gave -459.9 ps at SS on placed
wires. Only new cells may change: every release 1.2 cell is held and locked,
and the repair may move no cell and may not touch the clock tree. Repair of
slew and setup (with its logic rebuilds inside the new cones) and of hold
added 464 buffers and brought the new cones to +20.4 ps (setup) and +10.2 ps
(hold) on placed wires. Every net of a new cell and every net that lost a pin
(1,661) lost its wires and was routed again incrementally. The row fill was
put back in the gaps, and the detailed router finished with no violation. The
stage takes under a minute.

.. list-table::
   :header-rows: 1

   * - Figure
     - Planned (goal)
     - ECO
   * - ``cells_moved``
     - 0
     - 0
   * - ``cells_resized``
     - 0
     - 0
   * - ``cells_removed``
     - 902 at most
     - 902
   * - ``cells_added``
     - 1,503 at most
     - 1,466
   * - ``nets_rerouted``
     - 3,006 at most
     - 2,751

The frozen-layout check keeps ports, the clock tree, placement, pins, pin
order and the outline against release 1.2's lane, with the 902 removed gates
listed by name (``signoff/adapt_lane_eco_removed.toml``, written by ``make
eco-except`` from the stage's report). Row fill is not compared.

Timing of the lane
------------------

.. list-table::
   :header-rows: 1

   * - Lane
     - Setup, flow (ps)
     - Setup, sign-off (ps)
     - Hold, flow (ps)
     - Hold, sign-off (ps)
     - Cell area (um2)
   * - release 1.2
     - +21.8
     - +24.6
     - +8.7
     - +9.4
     - 3,303.0
   * - release 1.3 (ECO)
     - +13.1
     - +29.7
     - +9.5
     - +9.9
     - 3,357.3

The flow's figures are its final report on extracted wires. The sign-off
figures are from a partial sign-off run of the development build (logic,
timing, layout and decks, 19 checks passed). The worst setup path at SS is
now the level loop, ``u_error.level[6]`` to ``u_error.level[7]`` at +29.7 ps.
Release 1.2's worst, bank 0's macro read into ``writeback_word[30]``, went
from +24.6 to +31.8 ps, although no cell on it changed. The router moved
wires of 2,751 nets, more than the 1,661 whose wires were taken off, so
neighbouring nets changed too, but the cause of that path's 7.2 ps was not
traced.
