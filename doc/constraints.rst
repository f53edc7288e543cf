Timing constraints
==================

Both levels are timed at SS (0.63 V, 100 C) with 5% OCV on cells and nets, and
the core clock has a period of 941 ps. The constraints live in
``constraints/adapt_lane`` and ``constraints/adapt_top``. Each level has one
shared file (``lane.sdc``, ``top.sdc``) arranged by clock and interface, and a
small file per mode (``func.sdc``, ``shift.sdc``, ``mbist.sdc``) that sets the
mode and reads it. Each level also has ``views.sdc``, the functional mode
without input drivers, from which its timing views are written. It sets
``drivers`` to 0 before it reads the shared file, because a timing view would
otherwise count the driving cell into every input arc. Times are in ps and
loads in fF, as the kit's Liberty has them.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Defined on
     - Period (ps)
     - Modes
   * - ``core_clk``
     - port ``core_clk``
     - 941, 10,000 in shift
     - all
   * - ``cfg_clk``
     - the ``GCLK`` pins of the configuration clock gates
     - 1,882
     - func, mbist
   * - ``tck``
     - port ``tck``
     - 20,000
     - all (top only)

``cfg_clk`` is a generated clock with ``-edges {1 2 5}`` of ``core_clk``, so it
rises on every second core edge and shares the core tree. It is created on the
two gates named ``u_cfg_gate_*`` in the clock and reset unit, the AXI slave's
and the registers'. The statistics shadow gate (``u_shadow_gate``) is outside
that pattern, so the shadows are timed on ``core_clk``. Paths between the two
clocks are ordinary synchronous paths. In shift mode the gates are transparent
and no ``cfg_clk`` is created, so their registers are timed on ``core_clk``.

Every clock has 30 ps of setup and 8 ps of hold uncertainty. The macro
``fakeregfile_64x64`` has a typical Liberty only, so its delays and checks are
derated by 10% instead of 5%. Its 218 ps clock to output becomes 240 ps at the
late corner, and figures that rest on it are estimates.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Held by case analysis
     - Free
   * - ``func``
     - ``scan_en`` = 0, ``test_mode`` = 0
     - everything else
   * - ``shift``
     - ``test_mode`` = 1
     - ``scan_en``, with its 8 ns budget
   * - ``mbist``
     - ``scan_en`` = 0, ``test_mode`` = 0, lane ``bist_mode`` = 1
     - everything else

In ``mbist`` the top holds the lanes' ``bist_mode`` pins, and the lane holds its
own port, so only the BIST paths into the macros are timed.

Top port budgets
----------------

Budgets count from the mean clock arrival at the top's own registers, with a
``BUFx4_ASAP7_75t_R`` driving every input and 4 fF on every output. That one
reference holds for every interface, in sign-off, the layout flow, the timing
views and flat timing. The AXI, test and scan ports meet the top's registers
directly. The sample and update ports meet lane registers, but the top's
budget of each is still referred to the top's registers, and the lane's own
budget (below) to the lane's registers, which the clock plan puts 40 ps
earlier. On the lanes' views the top's registers are the only ones that the
timer sees, so ``at_mean_arrival`` gives that reference by itself. Read flat,
the lanes' 29,456 registers would outweigh the top's 5,073 and move the
reference about 40 ps earlier, so ``top.sdc`` asks for a reference pin
through ``port_reference``, which flat timing answers with the register pin
nearest the mean of the top's own registers. Release 1.0 took the mean over
all registers in flat timing, and the top's ECO then had to pad the AXI and
scan inputs 20 and 34 ps beyond the hold target to pass it. Each
bus is named whole in one ``get_ports`` (``smp_window``, ``axi_wdata``),
never by a pattern with a direction filter. The bits of a bus are then
constrained alike, and the early sign-off run traces an input bus as one
group. The whole run still traces every port bit alone, which takes its
timing audits 90 to 160 minutes (run record: top: run time of the timing
audits).

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input (ps)
     - Output (ps)
   * - ``smp_*``
     - ``core_clk``
     - 380
     -
   * - ``upd_*``
     - ``core_clk``
     -
     - 470
   * - ``axi_*``
     - ``cfg_clk`` (``core_clk`` in shift)
     - 850 (380 in shift)
     - 850 (470 in shift)
   * - ``cfg_clk_en``
     - ``core_clk``
     - 380
     -
   * - ``tms``, ``tdi``, ``trst_n``, ``tdo``
     - ``tck``
     - 8,000
     - 8,000
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - ``core_clk``
     - 8,000 in shift, else 380
     - 8,000 in shift, else 470

``core_rst_n`` and ``cfg_rst_n`` are asynchronous. They have no input delay and
are bounded instead by a maximum delay of 941 ps from the pin into their
synchronizers, with no hold check.

Lane port budgets
-----------------

The lane's budgets are not part of the specification. We derive them from the
top's, because a lane pin sees whatever the top adds between its own pin and the
lane's. The top places no register on the sample and update paths, only a port
buffer and a short wire, since every lane's west and east edges sit 4 um inside
the die. We allow 40 ps for that buffer and wire, so the lane's sample inputs get
380 + 40 = 420 ps and its update outputs 470 + 40 = 510 ps. That leaves the lane
491 ps from the sample pin to its first register and 401 ps from its update
register to the pin, after the 30 ps uncertainty.

The north-edge pins connect to registers in the top's strip under the die's
north edge, up to about 480 um away for lane 7. A repeated M7 wire at SS costs
about 0.5 ps/um, so about 250 ps, and a clock to output adds about 50 ps. We give
the inputs (``lane_rst_n``, ``tbl_``, ``step_``, ``bist_``) 450 ps, which leaves
the lane 461 ps. Its outputs (``tbl_``, ``stat_``, ``bist_fail``) all come
straight from registers, so they get 550 ps and the lane keeps 361 ps for its
clock to output and route to the pin. The scan ports get the top's 8 ns plus
500 ps of wire in shift mode.

.. list-table::
   :header-rows: 1

   * - Lane ports
     - Input (ps)
     - Output (ps)
     - Derived from
   * - ``smp_*``
     - 420
     -
     - top 380 plus 40
   * - ``upd_*``
     -
     - 510
     - top 470 plus 40
   * - ``lane_rst_n``, ``tbl_*``, ``step_*``, ``bist_*``
     - 450
     -
     - top register and wire across the die
   * - ``tbl_*``, ``stat_*``, ``bist_fail``
     -
     - 550
     - top wire and first register
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 8,500 in shift, else 450
     - 8,500 in shift, else 550
     - top 8,000 plus 500

These budgets hold only while the top clocks its own registers close to the
lanes' register arrival, 40 ps after it as the clock plan sets. The sum of
the two levels is checked on flat timing, not here.

The lane's constraints keep a minimum input delay of 0 on the sample inputs.
Its layout flow alone repairs their hold against an early input delay of
-15 ps (``flow/adapt_lane/setup.tcl``), because in flat timing a sample input
is launched from a register of another lane and reads up to 15 ps less hold
than the lane alone.

Exceptions
----------

The lane datapath has no false or multicycle path in any mode. The only
exceptions are at the top, each with its reason written above it:

* ``tck`` and ``core_clk`` meet only in two-flop synchronizers with a four-phase
  handshake. Each direction is bounded by ``set_max_delay -ignore_clock_latency``
  to one core period, and its hold check is removed.
* The asynchronous resets are bounded in the same way from their pins.
