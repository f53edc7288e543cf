Verification
============

The testbench (``tb/adapt_tb.sv``) drives every port of ``adapt_top`` and
checks it against the specification. The lane datapath is checked against
vectors that the reference model (``model/adapt_lane.py``) writes into
``tests/cases``, and the control logic (AXI, table access, statistics, BIST,
TAP, resets) by directed tests written from the specification. The same bench
serves both levels: sign-off tests each lane where it stands in the top. Each
run ends with ``BENCH PASS`` or ``BENCH FAIL``, and a watchdog stops a run that
hangs.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``+test=virus``
     - the sustained workload and power virus: all lanes adapting, every
       symbol valid, every bank on a new context each cycle, samples at +63
       and -64, continuous AXI reads of the statistics; prints
       ``FIGURE tap_updates_per_cycle`` and ``FIGURE sample_to_update_cycles``
   * - ``+test=forwarding``
     - one context per bank at distances 1, 2 and 3, table reads and writes
       among updates of the same group and context, a table write of group 6
       two cycles after an update of its context with none one cycle ahead,
       saturation at both ends, on all eight lanes with their own settings
   * - ``+test=random +seed=1``, ``+seed=2``
     - random traffic on all lanes with random table accesses, every linear
       start on two lanes per run, even and odd product starts, every level
       shift, and levels 3, 0 and 1 driven into saturation (seed 2)
   * - ``+test=spans``
     - 16 bursts of full traffic on all lanes, with SPAN rewritten in the
       gaps, so every lane takes every product start and every linear start
   * - ``+test=table``
     - table round trips started in both cfg phases, each write seen exactly
       once on the update port, reads of written data, SLVERR while busy
       (review R1), a read of every lane with a phase slip at the command
   * - ``+test=resets``
     - each reset alone in mid-traffic with an access in the first cycle
       after it: an AXI handshake on the edge at which ``cfg_rst_n`` falls
       (R10), ``cfg_rst_n`` just before a table write is launched (S1), a core
       reset during a BIST started from the TAP with TCK stopped (R8, S3),
       ``trst_n`` during a BIST, IDCODE from the first TCK edge after
       ``trst_n`` (R9), a one-cycle core reset in full traffic. Then
       ``cfg_rst_n`` low for exactly two core cycles at each offset from 0 to
       6 core cycles after a skipped and after a doubled ``cfg_clk_en``, each
       followed by reads of the reset values and by a W beat that must not
       complete against an AW address taken before the pulse, and
       ``core_rst_n`` low for half a core cycle at each of eight delays
       across a skipped and across a doubled ``cfg_clk_en``, with every
       enable of ``CONTROL`` set, which must read clear after the reset, and
       ``core_rst_n`` low for exactly one core cycle at four placements in
       the cycle, in traffic and during a BIST
   * - ``+test=bist``
     - March C- from AXI and from the TAP, with no fault and with a planted
       stuck-at read fault in one bank and in a whole lane; a BIST start
       clears the adaptation enables (S4); a table read through a planted
       fault leaves the word as written. Then a BIST that ends under full
       traffic on context 30 of every lane, with the enables set during the
       run: the i-th update of each group after the run carries i times its
       delta on zero, the table reads give the count of updates times the
       delta, and the run lasts 1 + 10W + 3 core cycles within the
       resolution of the status polling
   * - ``+test=tap``
     - IDCODE, BYPASS, an unknown instruction as BYPASS, BIST_STATUS capture.
       Then a BIST from the TAP with a planted read fault, followed by a core
       reset with the Capture-DR of BIST_STATUS at each of the first six TCK
       edges, for a one-cycle and a 60 ns pulse: every capture is the finished
       run's result or all zeros
   * - ``+test=registers``
     - register map and reset values, DECERR and SLVERR, a read and a write
       of one register on the same edge, snapshot against counting, gear
       stepping, adaptation enables per lane (S4), ``cfg_clk_en`` stuck high
       and low (R2)

Release 1.3's zero-error rule is tested by a run of its own, which exists in
the patched copy of the bench (``eco/03-bench.patch``):

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``+test=zero_error``
     - the model's ``zero_error`` case on all lanes, each in its own gear with
       ``S_level`` 0, 0, 1, 3, 5, 6, 7 and 15; then a directed part that keeps
       its own copy of the rule and checks every lane's tap-update signs and
       statistics: exact zeros in the first cycle taken after a core reset, a
       cfg reset and a BIST start, ``S_level`` 6, 7 and 15, four symbols of one
       level in a cycle with zero and other errors mixed, -32768 (where -512
       is an exact zero) and +32767 (where 511 is an error of -63)

Release 1.3 made the change as an ECO, and its ``make eco-mutants``
(commit fc8f577) applied 14 mutants, written by hand, to the lines that the
change touched, each killed by the vector part and by the directed part of
``+test=zero_error`` alone. Release 1.4 took the change into the sources, and
the zero-error run is now one of sign-off's bench runs at both levels, so
sign-off's own draw of mutants covers those lines with the rest.

A separate build with ``ADAPT_NUM_BANKS`` set to 4 (``make bench-banks4``)
runs ``+test=forwarding4``: the lower and upper group of one bank on one
context in consecutive cycles (review R3). It also runs ``+test=bist_words``:
taps written to groups 0 to 7 at contexts 0, 33 and 63, where groups 4 to 7
are words 64 to 127 of the 128-word macros, then a BIST, after which every
group reads zero and the run has lasted 1 + 10W + 3 = 1,284 core cycles
within the resolution of the status polling, and a second BIST with a planted
read fault in word 127 of one bank. Sign-off's bench can't make that build,
because it takes no define.

Sign-off takes at most 12 runs, so the reset-pulse, BIST-under-traffic and
TAP-after-core-reset tests are part of the ``resets``, ``bist`` and ``tap``
runs. Each can also be run alone (``+test=reset_pulses``,
``+test=bist_traffic``, ``+test=bist_tap_reset``).

Results
-------

On commit a1fa917 every run passes at both levels, in about 7 s together,
and the virus run gives 32 tap updates per lane and cycle and 6 cycles from
the west pin to the east pin. Coverage passes at both levels (the lane's
lines and branches at 100%). The mutant draws catch 27 of 30 over all modules
and 19 of 20 in control logic at the top, and the same at the lane. The lane's
runs pass on its synthesized and final netlists from three random starts and
from all ones (``signoff --only gatesim``, commit 13c2966), BIST and the TAP
included. The top's nine runs, memory BIST and the TAP access (IDCODE, BIST
start and status) among them, pass on its synthesized netlist and on its
routed netlist with the eight lanes, in both whole sign-off runs of the
routed top (runs/top_signoff_first_full.rst, runs/top_signoff_second_full.rst).

For release 1.0 the same runs were made on the final netlists of the layouts
rebuilt from an empty build folder (runs/release_1_0_signoff.rst). Sign-off's
``gatesim`` check of each level ran all nine runs, from three random starts
and from all ones, on the synthesized netlist and on the final netlist that
it exported from the routed database: the lane's (commit 34e7a9c, reached
through the top's bench as ``u_lane0`` to ``u_lane7``) and the top's with the
eight lanes (commit a229f3c). Among them, ``+test=bist`` runs March C- from
AXI and from the TAP and finds the planted read fault, and ``+test=tap``
reads IDCODE and starts BIST and reads its status through the TAP. All 18
items pass at both levels.

On commit 8882dd0 the ten runs pass at both levels, in 135 us of simulated
time together against 121 us for the nine runs before. Coverage passes at
both levels, and the mutant draws catch 30 of 30 over all modules and 19 of
20 in control logic at both levels, with an equivalent mutant as the one
survivor of each control draw (see Mutants below). ``make bench-lane`` took
4.4 min and ``make bench-top`` 10.5 min, against 4.5 and 11.2 min on commit
4ca7c17, which is within the spread of the machine's load. In the release
1.1 run (runs/release_1_1_signoff.rst) sign-off's ``gatesim`` ran all ten
runs, the new traffic included, on the synthesized and final netlists of
both levels, and all 20 items passed at each level.

On commit 878baf6, with the repairs of release 1.4 and their tests, the
eleven runs pass at both levels, and so do both runs of the 4-bank build.
Coverage passes at both levels, the lane's lines and branches at 100% and the
top's at 99.4% and 94.0%. The mutant draws catch 30 of 30 over all modules at
both levels, and 18 of 20 in control logic at the lane and 19 of 20 at the
top, where every survivor is an equivalent mutant (see Mutants below).
Sign-off's ``gatesim`` ran all eleven runs on the synthesized and final
netlists of both levels, and all 22 items passed at each level. These
figures come from the whole sign-off runs made with ``--record``
(runs/release_1_4_development.rst).

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 more in control logic at
each level. At the lane a mutant sits in all eight lane instances alike, and
at the top in one instance. The table gives the mutants that survived the
draws on commit 4ca7c17 and what catches each of them now. Two of them are
equivalent, because no input sequence can show them, and they stay
survivors of the control draws. The draws on commit 878baf6 keep the bank 0
read-enable mutant at the lane and add two more survivors, one at each level,
which are equivalent too and are listed last. Their reasons are argued from
the RTL, not proved.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Caught by, or why it is equivalent
   * - lane 1, product start compared with 0 (top draw)
     - ``+test=spans``, where lane 1 takes product start 0 in burst 11
   * - lane 7, sample 17 bit 1 in the product span of start 13 (top draw)
     - ``+test=spans``, where lane 7 takes product start 13 in burst 10
   * - lane 3, ``tbl_rdata`` bit 38 inverted (top draw)
     - ``+test=table``, in the read of lane 3 with a phase slip at the
       command
   * - bank 5 write enable held on a table read (lane draw)
     - ``+test=bist``, in the table read through a planted read fault, after
       which the word must still read as written
   * - level 1 sum bit 16 stuck at 0 in its saturation value (lane draw)
     - ``+test=random +seed=2``, whose third burst drives level 1 below
       -32768
   * - bank 6 copy select during a table write (lane draw)
     - ``+test=forwarding``, in the table write of group 6 two cycles after
       an update of its context
   * - bank 0 read enable stuck at 1 (lane draw, control)
     - equivalent, because every valid operation makes its own read in S3,
       so the extra reads change ``read_word`` only after cycles without
       ``s3_valid``, whose result no output takes
   * - ``stage2`` of the cfg reset synchronizer stuck at 1 in
       ``axi_enable`` (top draw, control)
     - ``+test=resets``, because ``stage2`` now rises two cfg edges after
       ``immediate_stage2``, so the ready outputs would rise while the
       registers are still in reset and the access in the first cycle after
       the reset would be lost
   * - ``!bist_mode`` stuck at 1 in bank 5's write-back valid (lane draw,
       control)
     - equivalent, because the only operation that it keeps is the one in S4
       in the first cycle of ``bist_mode``. Its macro write goes to the BIST,
       the update port drops it while ``bist_mode`` is high, and the only
       operations that it could forward to are in S3 in that cycle, which the
       S4 term drops
   * - lane 6, bank 1 ``s3_valid`` not cleared by the lane reset (top draw,
       control)
     - equivalent, because a lane reset lasts at least two core cycles. A
       stale ``s3_valid`` in the first of them only makes a macro read, S4 is
       held in reset, and the grant and table request behind ``s3_valid`` are
       low from the second cycle on

The ``tbl_rdata`` mutant was the hard one to see. The inverted flop also
feeds its own hold path, so after ``tbl_done`` the bit toggles every core
cycle. The top takes the read data on the cfg edge two cycles after
``tbl_done``, when the bit is right again, and the table run's phase slips
were all on lane 5. A slip at the command moves that edge one cycle later,
so the table run now reads one word of every lane that way.

Planted faults
--------------

Sign-off's ``faults`` check plants each fault that the configuration lists
in a copy of the project and expects a check that passes on the project to
fail on the copy. ``signoff/adapt_top.toml`` lists one, the patch
``tests/cases/faults/core_reset_held.patch``: in ``rtl/top/clock_reset.sv``
the core reset's status, as the cfg side samples it, is no longer held until
a cfg edge has sampled it (``|`` turned to ``&``), and the bench must fail.

The hold serves two cases. The first is the shortest core reset, two core
cycles, which can fall in the gap of three core cycles that a phase change
leaves between two cfg edges. The second follows a core reset of any length
whose release falls on a core edge that is not a cfg edge: the hold keeps
the status set up to the next cfg edge, at which the lanes leave reset, as
the Responses table of doc/interface.rst (AXI4-Lite slave) requires. The
fault therefore shows at the ports with a pulse of legal length and
``cfg_clk_en`` steady. With ``core_rst_n`` low for 19 core cycles and rising
300 ps after core edge R, and cfg edges on R + 4 and R + 6, the top's core
reset releases on edge R + 5 and the lanes leave reset on edge R + 6. A
read of ``STATUS`` accepted at cfg edge R + 4 takes its data at cfg edge
R + 6 and returns ``0x0000_0000`` under the fault instead of
``0x0000_0001``. An access to a table, statistics, schedule or BIST register
at that cfg edge likewise completes with OKAY instead of SLVERR.

The bench catches the fault only in the first case, which the half-cycle
pulses of the ``resets`` run reach at one delay after each phase change.
With the fault planted the ``resets`` run fails at delay 4 after the skipped
enable and delay 3 after the doubled one, with ``CONTROL`` still reading
``0xff``, in the simulator and in sign-off's bench (``--only bench,faults``
on the content of commit 6082fda: bench 15 of 15 on the project, 14 of 15 on
the copy). With the fault planted in the content of commit d646b70, the
simulator's ``resets`` run reports these two errors and no other. In the
sign-off run above the other 14 runs pass, so no check of the bench tells
the second case apart.

Known weaknesses
----------------

The statistics counters are not run up to their saturation at 2^32 - 1,
because that takes too long in simulation. Bits outside the defined register
fields are masked in the checks.

A table read that writes its word back is only seen through a planted read
fault, because with a healthy macro the word written is the word stored.
The random runs saturate levels 0 and 1 downward and level 3 upward, and
level 2 not at all, so the same kind of mutant in another level or
direction would survive. Each lane is read with a phase slip at one offset
only, and only lane 5 at every offset.

The length of a BIST run is seen only through ``BIST_STATUS`` polling, so a
run within about five cycles of 1 + 10W + 3 would pass. The BIST under
traffic uses context 30 with ``neg`` 0 only. A zero-delay simulation can't
show a reset pulse that misses a flop's setup or hold, so the one-cycle core
reset passes on the old synchronizer too, and only the cfg pulses in the gap
of a phase change tell the two apart. For the same reason the two-cycle core
reset, which a one-cycle pulse gives in silicon when the synchronizer's first
plain flop resolves the fall late, is reached only with a pulse shorter than
the interface's one-cycle minimum, which the synchronizer's cleared pair
catches all the same (doc/integration.rst, Release 1.4). The TAP captures
are tested on rising TCK edges 0 to 5 at the bench's 20 ns TCK and one fault
location.
