Interface specification
=======================

The adaptation engine takes a subsampled stream of equalizer inputs and
decisions from each of eight lanes and adapts that lane's Volterra taps by
sign-error LMS. Every tap group that it writes is streamed east to the
equalizer. Software configures it over AXI4-Lite and can read and write every
tap group through an indirect table access. This document gives what is seen
at the ports and at the software registers, in enough detail to build a
bit-exact model and a testbench from it.

The design has two levels. ``adapt_lane`` is one lane and is hardened. It is
instanced eight times in ``adapt_top`` as ``u_lane0`` to ``u_lane7``. The top
holds the AXI slave, the registers, the error statistics, the step-size
schedules, the memory BIST controller, the test access port and the clock and
reset logic.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Logic
   * - ``core_clk``
     - top port
     - 0.941 ns (10 ns in scan shift)
     - lanes, statistics, schedules, table access back end, BIST controller
   * - ``cfg_clk``
     - clock gates on ``core_clk`` in the top
     - 1.882 ns
     - AXI slave, registers, table access front end
   * - ``tck``
     - top port, asynchronous
     - 20 ns or longer
     - test access port

``cfg_clk`` is ``core_clk`` passed on every second edge. The chip's clock
controller marks its phase on ``cfg_clk_en``, which is high in the core cycle
before each ``cfg_clk`` edge. The top keeps its own divide-by-two phase and
realigns it to ``cfg_clk_en`` within three core cycles of any change. If
``cfg_clk_en`` stops or sticks, the phase runs on by itself, so ``cfg_clk``
never has a rising edge on two consecutive core edges.

Because both clocks come from one tree, the registers of the two domains
exchange data directly. A core-side event that the cfg side must see is held
for at least two core cycles or until it is acknowledged. The core side acts
on a cfg-side request only in the core cycle that follows a ``cfg_clk`` edge,
so it takes each request once.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Asserted
     - Logic reset
   * - ``core_rst_n``
     - low, asynchronous
     - lanes (through ``lane_rst_n``), statistics, schedules, table back end,
       BIST controller
   * - ``cfg_rst_n``
     - low, asynchronous
     - AXI slave, registers, table front end
   * - ``trst_n``
     - low, asynchronous
     - test access port state, instruction and handshake registers

``core_rst_n`` and ``cfg_rst_n`` each pass through a synchronizer in the top.
The reset that reaches the flip-flops both asserts and releases on a clock
edge. The core reset asserts on the third ``core_clk`` edge after
``core_rst_n`` falls and releases on the fifth after it rises. The cfg reset
asserts on the second ``cfg_clk`` edge after ``cfg_rst_n`` falls and releases
on the fourth after it rises. Each lane registers
``lane_rst_n`` once more, so a lane follows the top's core reset one core
cycle later. A separate path asserts
immediately and forces every AXI ready and valid output low, so no AXI
handshake completes from the edge at which ``cfg_rst_n`` falls until the
domain is out of reset again. The minimum pulse is two core cycles for
``cfg_rst_n`` and one for ``core_rst_n``. ``trst_n`` clears the test access port directly,
so the TAP is in Test-Logic-Reset while ``trst_n`` is low, even with ``tck``
stopped, and follows ``tms`` from the first ``tck`` edge after release.

What each reset does alone
~~~~~~~~~~~~~~~~~~~~~~~~~~

``core_rst_n`` alone
   Every lane drops its samples, empties its pipeline and returns its levels
   and arbiter pointers to their reset values. No update is sent while the
   lane is in reset. Statistics counters and their shadow copies clear. The
   schedules return to gear 0. A BIST in progress stops, and its status and
   fail bits clear. The adaptation enable bits of ``CONTROL`` clear and cannot
   be set until the core is out of reset. An AXI access to a table,
   statistics, schedule or BIST register while the core is in reset completes
   with SLVERR and has no effect. A table access that was waiting for the core
   completes with ``done`` and ``aborted`` set and ``busy`` clear. A request
   from the cfg domain or from the TAP that is still raised when the core
   leaves reset is acknowledged as aborted and is not executed, so nothing is
   replayed. The macro contents are kept, but software should reload them,
   because a write may have been cut short.

``cfg_rst_n`` alone
   The AXI slave drops any access in progress and its outputs go low at once.
   All registers return to their reset values, which clears the adaptation
   enables, so the lanes drop the samples valid from the core cycle after the
   cfg edge at which the registers reset. A table access already accepted by
   the core still completes in the lane, and its result is discarded. A
   snapshot or BIST start that the core has accepted still takes effect.

``trst_n`` alone
   The TAP goes to Test-Logic-Reset with IDCODE selected, and its BIST request
   drops. A BIST that the core had already accepted runs to completion, and its
   result stays readable over AXI and, after a new BIST_STATUS capture, over
   the TAP.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Use
   * - ``func``
     - 0
     - 0
     - normal operation
   * - ``shift``
     - 1
     - free
     - scan load and unload, ``core_clk`` at 10 ns, clock gates transparent
   * - ``mbist``
     - 0
     - 0
     - memory BIST, macro inputs driven from the BIST controller

Lane datapath
-------------

Symbols and samples
~~~~~~~~~~~~~~~~~~~

A lane takes up to four target symbols per core cycle, numbered ``s`` = 0 to 3.
Each symbol brings 19 signed 7-bit samples ``x[0]`` to ``x[18]`` (cursor at
``x[9]``), a signed 10-bit soft output ``y`` and three decisions
``d_prev``, ``d_cur`` and ``d_next`` (symbols n-1, n and n+1). A decision is a
2-bit code ``0`` to ``3`` for the PAM4 levels -3, -1, +1 and +3.

Every context has 32 taps of 16 bits in 8 groups of four.

.. list-table:: Tap groups
   :header-rows: 1

   * - Group
     - Taps
     - Regressor of tap ``k`` (``k`` = 0 to 3)
   * - 0 to 3
     - linear
     - ``x[L + 4g + k]``
   * - 4 to 6
     - products
     - product ``P(4(g - 4) + k)``
   * - 7
     - three products and DC
     - ``P(12)``, ``P(13)``, ``P(14)`` and the constant 4096

``L`` is the linear start (0 to 3, reset 2). The 15 products are taken over the
five samples ``a[i] = x[Q + i]``, ``i`` = 0 to 4, where ``Q`` is the product start
(0 to 14, reset 7; the value 15 is used as 14). ``P(j)`` is ``a[i] * a[m]`` for the
``j``-th pair in the order (0,0), (0,1), (0,2), (0,3), (0,4), (1,1), (1,2), (1,3),
(1,4), (2,2), (2,3), (2,4), (3,3), (3,4), (4,4).

Error and context
~~~~~~~~~~~~~~~~~

The lane keeps four adapted levels ``level[0]`` to ``level[3]``, signed 16-bit,
in which the soft output's least significant bit is worth 64. For each symbol:

* error ``e = 64 * y - level[d_cur]``, and the error sign ``neg = (e < 0)``;
* context ``c = 16 * d_prev + 4 * d_cur + d_next`` (0 to 63).

All symbols of a cycle are compared with the levels as they stand at the start
of that cycle. At the end of the cycle every level ``k`` moves by
``(p_k - n_k) * step_level``, saturated to 16 bits, where ``p_k`` and ``n_k``
count the valid symbols of the cycle with ``d_cur = k`` and an error above and
below zero. A symbol whose error is exactly zero counts in neither, so it does
not move its level, while its ``neg`` stays 0 for the tap update and the
statistics. ``step_level`` is ``64 >> S_level`` for a level shift ``S_level``
of 0 to 6 and 0 above that. Reset levels are -18432, -6144, 6144 and 18432
(soft output -288, -96, 96 and 288).

For example, with ``level[2]`` at 6144, ``S_level`` at 0 and four symbols on
level 2 with soft outputs 96, 96, 97 and 95, ``p_2`` and ``n_2`` are both 1 and
the level stays at 6144, while the four ``neg`` are 0, 0, 0 and 1.

Release 1.2 counted a zero error in ``p_k``, so each level settled above the
median of the soft outputs that chose it. An exact zero needs a level on a
multiple of 64. Levels start there and stay there while ``S_level`` is 0, but
any step below 64 takes a level off that grid, and so does saturation at
+32767, which no soft output reaches: a level held there by soft output 511
moves between 32703 and 32767. At -32768 soft output -512 gives an exact zero.

Gradient
~~~~~~~~

The update of tap ``k`` of an operation is
``delta = (neg ? r : -r) >>> S``, computed in 16 bits, where ``r`` is the
regressor, ``>>>`` is an arithmetic shift (rounding towards minus infinity) and
``S`` is the linear shift ``S_lin`` for groups 0 to 3 and the product shift
``S_prod`` for groups 4 to 7. The new tap is ``sat16(old + delta)``, the sum
saturated to -32768 and 32767.

Step settings (``L``, ``Q``, ``S_lin``, ``S_prod``, ``S_level`` and the
adaptation enable) are captured with the symbols in the lane's first register,
and every symbol is processed with the settings of the cycle in which it was
accepted.

Bank arbitration
~~~~~~~~~~~~~~~~

Group ``g`` is held by bank ``g mod NUM_BANKS`` at macro address
``64 * (g >= NUM_BANKS) + c``. ``NUM_BANKS`` is 8 in this design, so bank ``b``
holds exactly group ``b`` and its address is the context. Builds with 4 to 7
banks use 128-word macros, and a bank that holds two groups serves its lower
group and its upper group on alternate grants, starting with the lower.

Each bank grants one symbol per cycle. It keeps a pointer ``p`` (reset value
``b mod 4``), grants the first valid symbol among ``p``, ``p+1``, ``p+2``,
``p+3`` (mod 4) and then sets ``p`` to the granted symbol plus one, mod 4. If no
symbol is valid, ``p`` stays. A symbol not granted by a bank is simply not used
by that bank. A table access for a group takes its bank's slot for that cycle:
no symbol is granted and ``p`` stays.

With four valid symbols in every cycle and no table access, each of the eight
banks commits one group (four taps) per cycle, which is 32 tap updates per
lane per cycle.

Pipeline and ordering
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Work, registered at the end of the cycle
   * - S0
     - sample port and step settings captured
   * - S1
     - error sign, context and level update
   * - S2
     - grant per bank (or table slot), regressor samples, macro read address
   * - S3
     - macro read, gradient ``delta``, forwarding compares
   * - S4
     - forwarding, ``sat16(old + delta)`` or table write data, write-back register
   * - S5
     - macro write and update port register

Operations on one bank take effect in the order in which they pass S2. Each
operation sees the result of every earlier operation on the same address,
whatever their distance (one, two, three or more cycles apart). This holds for
table reads and writes as well: a table write replaces the group as left by
the older updates, and the updates behind it build on the written value. The
macro's own read of a word written on the same edge is never relied on.

Update port
~~~~~~~~~~~

Every group written, by an update or a table write, appears once on the
update port, in the cycle after its S5 cycle. Slot ``g`` of the port carries
group ``g``: ``upd_valid[g]``, ``upd_context`` (6 bits) and four taps of 10 bits,
each the upper bits ``[15:6]`` of the new 16-bit tap. The port has no
backpressure. A sample that is valid on the sample port in cycle ``t`` and is
granted by bank ``b`` gives its update in cycle ``t + 6``, so the latency from the
west pin to the east pin is 6 core cycles at both levels.

Adaptation enable
~~~~~~~~~~~~~~~~~

A lane adapts only while its adaptation enable is set. While it is clear,
samples are dropped at S0: no level moves, no statistic is counted and no
update is made. Table accesses still work. The enable clears on core reset, on
cfg reset and on the start of a memory BIST. A change of ``CONTROL`` at cfg
edge E, by a write or by a cfg reset, acts on the samples valid from core cycle
E + 1. A write of ``SPAN`` or ``GEAR`` at E applies from the sample valid in
cycle E. The macros power up with unknown contents, so software loads all 256
groups of a lane (8 groups by 64 contexts) through table writes before it sets
the enable.

Lane ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``lane_rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``smp_valid``
     - in
     - 4
     - bit ``s``: symbol ``s`` is valid
   * - ``smp_window``
     - in
     - 532
     - ``[133*s + 7*i +: 7]`` is ``x[i]`` of symbol ``s``
   * - ``smp_soft``
     - in
     - 40
     - ``[10*s +: 10]`` is ``y`` of symbol ``s``
   * - ``smp_decision``
     - in
     - 24
     - ``[6*s +: 2]`` ``d_prev``, ``[6*s+2 +: 2]`` ``d_cur``, ``[6*s+4 +: 2]`` ``d_next``
   * - ``upd_valid``
     - out
     - 8
     - bit ``g``: group ``g`` written
   * - ``upd_context``
     - out
     - 48
     - ``[6*g +: 6]`` context of group ``g``
   * - ``upd_taps``
     - out
     - 320
     - ``[40*g + 10*k +: 10]`` tap ``k`` of group ``g``, bits [15:6]
   * - ``tbl_valid``
     - in
     - 1
     - one-cycle table request
   * - ``tbl_write``
     - in
     - 1
     - 1 write, 0 read
   * - ``tbl_group``
     - in
     - 3
     - group
   * - ``tbl_context``
     - in
     - 6
     - context
   * - ``tbl_wdata``
     - in
     - 64
     - ``[16*k +: 16]`` tap ``k``
   * - ``tbl_done``
     - out
     - 1
     - one-cycle response, 5 cycles after ``tbl_valid``
   * - ``tbl_rdata``
     - out
     - 64
     - group read, valid with ``tbl_done`` of a read, held until the next one
   * - ``stat_valid``
     - out
     - 4
     - bit ``s``: an error sign for symbol ``s``
   * - ``stat_level``
     - out
     - 8
     - ``[2*s +: 2]`` is ``d_cur`` of symbol ``s``
   * - ``stat_sign``
     - out
     - 4
     - bit ``s`` is ``neg`` of symbol ``s``
   * - ``step_adapt_enable``
     - in
     - 1
     - adaptation enable
   * - ``step_linear_shift``
     - in
     - 4
     - ``S_lin``
   * - ``step_product_shift``
     - in
     - 4
     - ``S_prod``
   * - ``step_level_shift``
     - in
     - 4
     - ``S_level``
   * - ``step_linear_start``
     - in
     - 2
     - ``L``
   * - ``step_product_start``
     - in
     - 4
     - ``Q``
   * - ``bist_mode``
     - in
     - 1
     - macro inputs from BIST
   * - ``bist_write``
     - in
     - 1
     - write ``bist_data`` to every bit of ``bist_address`` in every bank
   * - ``bist_read``
     - in
     - 1
     - read ``bist_address`` in every bank and compare with ``bist_data``
   * - ``bist_address``
     - in
     - 7
     - macro address (bit 6 unused with 64-word macros)
   * - ``bist_data``
     - in
     - 1
     - data background, copied to all 64 bits
   * - ``bist_clear``
     - in
     - 1
     - clears the fail bits
   * - ``bist_fail``
     - out
     - 8
     - sticky fail bit per bank
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - scan control
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - four scan chains; ``scan_out`` is low in the RTL and driven once the
       chains are stitched

The table port takes one request at a time: the top never raises
``tbl_valid`` again before the previous ``tbl_done``. A request in cycle ``t``
takes its bank's slot in S2 in cycle ``t + 1`` and gives ``tbl_done`` in cycle
``t + 5``. A read returns the group as left by every operation that passed S2
before it.

``stat_valid``, ``stat_level`` and ``stat_sign`` are driven from the S1
register, so a sample valid in cycle ``t`` gives its error sign in cycle
``t + 2``.

The BIST inputs are registered at the lane's edge. ``bist_read`` in cycle ``t``
makes the macros latch the address at the end of cycle ``t + 1``, and the fail
bit of a bank that read a word other than all ``bist_data`` is set at the end
of cycle ``t + 2``. An operation that passes S2 in cycle ``t`` completes only
if ``bist_mode`` is low in cycles ``t``, ``t + 1`` and ``t + 2``. Otherwise it
is dropped: it writes no macro, sends no update and is not forwarded. When
``bist_mode`` is first high in cycle ``t``, the last operation to complete is
the one granted in cycle ``t - 3``, which writes its macro at the end of cycle
``t``. When it is first low again in cycle ``t``, the first is the one granted
in cycle ``t``, which reads the word that the BIST left.

Top ports
---------

Lane ``n`` takes slice ``n`` of every sample and update bus, in the layout of
the lane ports (for example ``smp_window[532*n +: 532]`` and
``upd_valid[8*n +: 8]``). Scan chain ``c`` of lane ``n`` is ``scan_in[4*n + c]``
and ``scan_out[4*n + c]``, and the top's own chains are 32 to 37.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
   * - ``core_clk``, ``cfg_clk_en``, ``core_rst_n``, ``cfg_rst_n``
     - in
     - 1 each
     - ``cfg_clk_en`` on ``core_clk``, resets asynchronous
   * - ``smp_valid``, ``smp_window``, ``smp_soft``, ``smp_decision``
     - in
     - 32, 4256, 320, 192
     - ``core_clk``
   * - ``upd_valid``, ``upd_context``, ``upd_taps``
     - out
     - 64, 384, 2560
     - ``core_clk``
   * - ``axi_awvalid``, ``axi_awaddr``, ``axi_awprot``
     - in
     - 1, 16, 3
     - ``cfg_clk``
   * - ``axi_awready``
     - out
     - 1
     - ``cfg_clk``
   * - ``axi_wvalid``, ``axi_wdata``, ``axi_wstrb``
     - in
     - 1, 32, 4
     - ``cfg_clk``
   * - ``axi_wready``
     - out
     - 1
     - ``cfg_clk``
   * - ``axi_bvalid``, ``axi_bresp``
     - out
     - 1, 2
     - ``cfg_clk``
   * - ``axi_bready``
     - in
     - 1
     - ``cfg_clk``
   * - ``axi_arvalid``, ``axi_araddr``, ``axi_arprot``
     - in
     - 1, 16, 3
     - ``cfg_clk``
   * - ``axi_arready``
     - out
     - 1
     - ``cfg_clk``
   * - ``axi_rvalid``, ``axi_rdata``, ``axi_rresp``
     - out
     - 1, 32, 2
     - ``cfg_clk``
   * - ``axi_rready``
     - in
     - 1
     - ``cfg_clk``
   * - ``tck``, ``tms``, ``tdi``, ``trst_n``
     - in
     - 1 each
     - ``tck``
   * - ``tdo``
     - out
     - 1
     - ``tck``, changes on the falling edge
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - ``core_clk`` in shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 38, 38
     - ``core_clk`` in shift, with all 38 ``scan_out`` bits low in the RTL and
       driven once the chains are stitched

AXI4-Lite slave
---------------

The slave has 16-bit byte addresses and 32-bit data, and keeps one
outstanding access per direction. Address bits [1:0] are ignored. AW and W are accepted independently, in
either order. A write is performed at the ``cfg_clk`` edge at which the later
of the two handshakes completes, and ``axi_bvalid`` rises on that edge. A read is decoded at the ``cfg_clk`` edge at which the AR handshake
completes (edge E), and ``axi_rvalid`` rises with the data and response at the
next ``cfg_clk`` edge. Registers written over AXI change only on ``cfg_clk``
edges, so a read returns them as left by edge E. A write performed at E or
earlier is seen, and one performed later is not. A read and a write to one
register whose handshakes complete on the same edge therefore return the new
value to the read. ``STAT`` and ``GEAR_STATUS`` are registered beside their lane
at the core edge after E, so they return their value as it stands after edge
E. The bits that the core drives in ``STATUS``, ``TABLE_STATUS`` (busy),
``BIST_STATUS``, ``BIST_FAIL0`` and ``BIST_FAIL1``, and the core-reset test for
SLVERR, are taken at the edge at which ``axi_rvalid`` rises. ``axi_arready`` is
low from the AR handshake until the R handshake has completed, so back-to-back
reads take three cfg cycles each. The
protection bits are ignored. Write strobes select bytes of read-write
registers. The write-only registers ignore them. Writes to read-only
registers and reads of write-only registers have no effect and return 0 with
OKAY.

.. list-table:: Responses
   :header-rows: 1

   * - Case
     - Response
   * - mapped address
     - OKAY (``00``)
   * - any register but ``ID``, ``CONTROL`` and ``STATUS`` while the core is in
       reset (``STATUS[0]`` set), which lasts from the top's core reset until
       the lanes have left reset, one core cycle later, while the cfg phase
       runs steadily
     - SLVERR (``10``), no effect
   * - ``TABLE_COMMAND`` or ``BIST_CONTROL`` written while busy
     - SLVERR (``10``), no effect
   * - any other address, including unused words of a lane's block
     - DECERR (``11``), no effect

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields (reset value)
   * - ``0x0000``
     - ``ID``
     - RO
     - ``0x0001_0808``: [31:16] version 1, [15:8] lanes (8), [7:0] ``NUM_BANKS``
   * - ``0x0004``
     - ``CONTROL``
     - RW
     - [7:0] adaptation enable of lane 0 to 7 (0)
   * - ``0x0008``
     - ``STATUS``
     - RO
     - [0] core in reset, [1] table busy, [2] BIST running
   * - ``0x0010``
     - ``TABLE_ADDRESS``
     - RW
     - [5:0] context, [8:6] group, [11:9] lane, [16] write (0)
   * - ``0x0014``
     - ``TABLE_WDATA0``
     - RW
     - [15:0] tap 0, [31:16] tap 1 (0)
   * - ``0x0018``
     - ``TABLE_WDATA1``
     - RW
     - [15:0] tap 2, [31:16] tap 3 (0)
   * - ``0x001C``
     - ``TABLE_COMMAND``
     - WO
     - [0] start the access in ``TABLE_ADDRESS``
   * - ``0x0020``
     - ``TABLE_STATUS``
     - RO
     - [0] busy, [1] done, [2] aborted (0)
   * - ``0x0024``
     - ``TABLE_RDATA0``
     - RO
     - [15:0] tap 0, [31:16] tap 1 of the last read
   * - ``0x0028``
     - ``TABLE_RDATA1``
     - RO
     - [15:0] tap 2, [31:16] tap 3 of the last read
   * - ``0x0030``
     - ``STAT_SNAPSHOT``
     - WO
     - any write takes a snapshot of every lane
   * - ``0x0040``
     - ``BIST_CONTROL``
     - WO
     - [0] start March C- on every macro
   * - ``0x0044``
     - ``BIST_STATUS``
     - RO
     - [0] running, [1] done, [2] any fail (0)
   * - ``0x0048``
     - ``BIST_FAIL0``
     - RO
     - bit ``8n + b``: bank ``b`` of lane ``n``, lanes 0 to 3
   * - ``0x004C``
     - ``BIST_FAIL1``
     - RO
     - the same for lanes 4 to 7
   * - ``0x0100 + 0x40n``
     - ``SPAN`` of lane ``n``
     - RW
     - [1:0] ``L`` (2), [11:8] ``Q`` (7)
   * - ``0x0110 + 0x40n + 4k``
     - ``GEAR`` ``k`` of lane ``n``
     - RW
     - [19:0] duration, [23:20] ``S_lin``, [27:24] ``S_prod``, [31:28] ``S_level``
   * - ``0x0120 + 0x40n``
     - ``GEAR_STATUS`` of lane ``n``
     - RO
     - [1:0] current gear
   * - ``0x1000 + 0x20n + 8k + 4m``
     - ``STAT`` of lane ``n``, level ``k``
     - RO
     - error signs ``neg = m`` counted in the last snapshot interval

Bits outside the listed fields read as 0, and writes to them are ignored.

Reset values of the gears, as ``{S_level, S_prod, S_lin, duration}``: gear 0
``{6, 6, 2, 1024}``, gear 1 ``{5, 7, 3, 4096}``, gear 2 ``{4, 8, 4, 16384}``,
gear 3 ``{3, 9, 5, 0}``.

Indirect table access
~~~~~~~~~~~~~~~~~~~~~

Software sets ``TABLE_ADDRESS`` (and for a write the two data registers) and
writes 1 to ``TABLE_COMMAND``. ``busy`` rises with that write and ``done`` and
``aborted`` clear. The cfg side raises a request that it holds until the core
acknowledges it. The core takes it in the core cycle after a ``cfg_clk`` edge,
sends one ``tbl_valid`` to the lane, waits for ``tbl_done``, stores the read data
and raises its acknowledge. The cfg side then sets ``done``, clears ``busy`` and
drops the request, and the core drops the acknowledge.

Counted from the cfg edge E at which ``TABLE_COMMAND`` is written, ``tbl_valid``
is high in the core cycle after E, ``tbl_done`` comes six core cycles after E,
and ``done`` reads as set from E + 8. The next ``TABLE_COMMAND`` is accepted from
E + 10. Because the core holds its acknowledge until the cfg side drops the
request, a response that falls between two cfg edges is still seen once.
``TABLE_RDATA0`` and ``TABLE_RDATA1`` reset to 0 and change only when a read
completes without ``aborted``. Every table write appears
once on the update port of its lane.

Statistics
~~~~~~~~~~

Each lane has eight 32-bit counters, one for each level and error sign, that
count the ``stat_`` events of that lane and stop at ``2^32 - 1``. The error
sign of an event is ``neg``, so a symbol with a zero error is counted with the
non-negative ones although it moves no level, and the counters are not
``p_k`` and ``n_k``. A sample that
is valid on the sample port in core cycle ``t`` is counted at the end of cycle
``t + 4``. A write to ``STAT_SNAPSHOT`` copies every counter to its ``STAT``
register and restarts it. The copy is taken for all lanes at the core edge two
core cycles after the ``cfg_clk`` edge at which the write is performed. While
the cfg phase runs steadily, that is the next ``cfg_clk`` edge. Events counted at
that edge go to the new interval, so every event is counted in exactly one
interval. For example, with the write performed at core edge 100 and the copy
at edge 102, a sample valid in cycle 96 is counted at edge 101 and is in the
copy, and one valid in cycle 97 is counted at edge 102 and starts the new
interval. A ``STAT`` read whose AR handshake completes at the write's edge
returns the old copy, and one a cfg edge later returns the new copy.

The statistics follow the top's core reset one core cycle later, like the
lanes. The counters are held clear while the statistics are in reset, and the
``STAT`` registers clear one core cycle after the counters. No event of a sample
taken before the reset is counted after it. A cfg reset leaves both alone, and a
snapshot written before it still takes effect.

Step-size schedules
~~~~~~~~~~~~~~~~~~~

Each lane has four gears. When the lane's adaptation enable rises, the lane
enters gear 0, which begins in the first cycle whose samples the enable takes.
Gear ``k`` of duration ``D`` lasts ``max(D, 1)`` core cycles, and gear 3 lasts
until the enable falls, which returns the schedule to gear 0. A duration
written at cfg edge E during its gear applies from cycle E, so a gear that has
already run that long ends with cycle E. The lane's ``step_`` inputs carry the
shifts of the current gear and the lane's ``SPAN`` fields.

Memory BIST
~~~~~~~~~~~

A BIST is started by a write of 1 to ``BIST_CONTROL`` or through the TAP. Its
start clears every adaptation enable once and clears the lanes' fail bits.
Software can set an enable again during the run, but no lane updates while
``bist_mode`` is high. The banks still grant symbols during the run, and the
update stage drops every operation that they grant, so the first update after
the run builds on the zeros that the BIST leaves. The levels and the
statistics still follow the samples of such a lane, since ``bist_mode`` holds
only its updates. The BIST runs March C- on all macros at once: up (write 0);
up (read 0, write 1); up (read 1, write 0); down (read 0, write 1); down
(read 1, write 0); up (read 0). Each element takes one core cycle per address
and operation. A run over macros of W words takes 1 + 10W + 3 core cycles
(one clearing cycle, March C- and three cycles of pipeline), from the core
edge at which ``running`` is set to the edge at which ``done`` rises: 644
core cycles with 64-word macros and 1,284 with 128-word macros. When it
ends, ``running`` falls, ``done`` rises and the fail bits hold the banks that
read a wrong word. ``BIST_FAIL0`` and ``BIST_FAIL1`` are copied when a run ends,
held until the next run ends and read as 0 while ``done`` is clear. A start
while running is refused. The macros hold zeros afterwards, so the tables must
be loaded again. A table access must not be started while a BIST runs: the
lane answers it, but a write is lost and a read returns no defined data. A
BIST that starts while a table access is busy is taken. The access completes
with ``done``, but a write may be lost and then does not appear on the update
port, and a read returns no defined data.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which captures
``0001``. The instruction and the BIST request change on the rising ``tck`` edge
that leaves Update-IR or Update-DR. ``tdo`` is low outside Shift-IR and Shift-DR.
``trst_n`` low drives ``tdo`` low at once.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - ``IDCODE``
     - ``0001``
     - 32 bits, ``0x1AD7_0001``; selected in Test-Logic-Reset
   * - ``BIST_START``
     - ``1000``
     - 1 bit, captures 0; Update-DR with 1 requests a BIST
   * - ``BIST_STATUS``
     - ``1001``
     - 66 bits, captured: [0] running, [1] done, [65:2] fail bits as in
       ``BIST_FAIL0`` and ``BIST_FAIL1``
   * - ``BYPASS``
     - ``1111`` and every other code
     - 1 bit

The TAP's BIST request is four-phase. It rises at Update-DR, stays until the
acknowledge has come back through the synchronizer and falls then. The core
side executes only a request that rises while it is out of reset and idle. A
request seen high when the core leaves reset, or while a BIST is running, is
acknowledged without effect, and a new Update-DR of ``BIST_START`` is ignored
while the TAP still sees the previous acknowledge. The fail bits are captured
only when the synchronized ``done`` is high, and read as zeros otherwise. A
core reset clears ``done`` but keeps the core's copy of the fail bits, which
changes only when a run ends. A capture in the first two ``tck`` cycles after
a core reset can therefore still give ``done`` with the finished run's fail
bits.
