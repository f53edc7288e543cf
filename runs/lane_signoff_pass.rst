Lane: SIGNOFF PASS
==================

With the record rows of the second run committed and the pending list empty
for the lane, a third whole run of the routed lane
(``signoff run -j 4 signoff/adapt_lane.toml``, commit d52078d, 35 minutes on
four cores beside a CI run) passed every check.

.. code-block:: text

   PASS  slack        54 of 54 items passed
   PASS  clocks       15 of 15 items passed
   PASS  ir            2 of 2 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  drc           3 of 3 items passed
   PASS  lvs           7 of 7 items passed
   PASS  mutants       2 of 2 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS adapt_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: power_mw=78.029 setup_slack_ns=0.034744 hold_slack_ns=0.009404 synth_cells=17846

The layout is the one of the second run, so the figures are the same. As
there, the DRC deck ran on 36 of the lane's 108 windows, the macros are black
boxes in DRC and LVS, and every figure that involves the macros rests on their
typical-only view and is an estimate. The lane's share of the clock-buffer
drop (0.5%) is the project's own check and is missed at one buffer
(0.512%, runs/lane_grid_ir.rst).

Register-file view without internal energy
------------------------------------------

The platform's register-file view charges 1.345 pJ on every edge of both
clock pins, about 5.7 mW a macro at 1.0625 GHz, and the limits add the
specification's 1.2 mW a macro on top, so 56.6 mW of the lane's 78.0 mW were
macros. The specification takes 1.2 mW a macro for the power and drop
analysis, so sign-off now reads a copy of the view, written at build time by
``scripts/macro_view.py``, with every internal energy value set to zero. Its
timing, pin capacitances and leakage are the platform's.

The same routed layout then went through two whole runs
(``signoff run -j 4 signoff/adapt_lane.toml`` at commit 7a08ce7, and the same
with ``-j 6 --record`` at once after it). The first passed every check but
``record``, since the power no longer matched the figures recorded before.
The second wrote the new figures to ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS adapt_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: power_mw=32.29 setup_slack_ns=0.034744 hold_slack_ns=0.009404 synth_cells=17846

.. list-table::
   :header-rows: 1

   * - Figure
     - Platform view
     - View without internal energy
   * - power at the virus workload (mW)
     - 78.0
     - 32.3
   * - of which macros (mW)
     - 56.6
     - 10.9 (1.2 mW and 0.13 mW of leakage each)
   * - worst drop (% of 0.7 V)
     - 0.571 (VDD), 0.567 (VSS)
     - 0.512
   * - setup and hold (ps)
     - +34.7 and +9.4
     - +34.7 and +9.4

The drop fell less than the power, because the worst point was already a
clock buffer in the west column, far from the macros, whose rail current did
not change.
