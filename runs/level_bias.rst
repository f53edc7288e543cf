Level bias of the lane model, release 1.2 against release 1.3
=============================================================

Release 1.3 stops an exact zero error from moving its level (eco/01-rtl.patch,
eco/02-model.patch). This run shows what that does to where the levels settle,
in the lane models alone: release 1.2's (``model/adapt_lane.py``, frozen) and
release 1.3's as ``make eco-src`` patches it
(``build/eco/src/model/adapt_lane.py``). Both take the same stream of 100,000
cycles of four symbols, each on a random level with a soft output drawn around
that level's reset value, with ``S_level`` 0 (a step of one soft-output LSB).
Run at commit 0efc551:

.. code-block:: text

   make eco-src
   python3 scripts/eco/level_bias.py

The table gives, per level, the median of the soft outputs that chose it and
the level over the second half of the run in soft-output LSBs (level / 64):
its mean, and the mean less the median ("bias"). Over the second half each
level still wanders about four LSBs either side (four symbols a cycle can
move it by four steps), in both releases alike.

.. list-table::
   :header-rows: 1

   * - Level
     - Soft outputs, less the reset value
     - Median
     - 1.2 mean
     - 1.2 bias
     - 1.3 mean
     - 1.3 bias
   * - 0
     - uniform -3 to +3
     - -288
     - -287.542
     - +0.458
     - -288.039
     - -0.039
   * - 1
     - rounded normal, sigma 1.5
     - -96
     - -95.508
     - +0.492
     - -96.016
     - -0.016
   * - 2
     - skewed: -2 (10 %), -1 (15 %), 0 (30 %), +1 (20 %), +3 (25 %)
     - 96
     - 96.987
     - +0.987
     - 96.485
     - +0.485
   * - 3
     - rounded normal, sigma 4
     - 288
     - 288.525
     - +0.525
     - 288.024
     - +0.024

Release 1.2 settles every level about half an LSB (32 in level units) above
the median; release 1.3 settles the three symmetric ones on it, within the
run's noise (0.04 LSB). For the skewed level, release 1.3 is still half an
LSB above the median: at the median more soft outputs lie above it (45 %)
than below (25 %), so with a step of one LSB the level moves between the
median and the next value up. The change removes release 1.2's extra half LSB
on every level, but a level settles exactly on the median only where the
soft outputs either side of it balance.

With ``python3 scripts/eco/level_bias.py --level-shift 6`` (a step of 1/64
LSB) both releases settle within 0.01 LSB of the median on the symmetric
levels and 0.07 above it on the skewed one: with a fine step a level seldom
stands on a multiple of 64, so exact zeros are rare and the rule seldom acts.
The change matters at coarse level steps, ``S_level`` 0 above all.
