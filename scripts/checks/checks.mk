# The project's own checks, for the targets that sign-off does not measure.
# Each prints one PASS or FAIL line per item and fails on any FAIL.

CHECKS := scripts/checks
CHECK_OUT := build/checks
CHECK_CASES := tests/cases/checks
CHECK_LAYOUT ?= build/layout
CHECK_SIGNOFF ?= build/signoff-full
CHECK_THREADS ?= 3
CHECK_TIMER = openroad -threads $(CHECK_THREADS) -no_splash -exit
CHECK_ENV = LAYOUT_DIR=$(CHECK_LAYOUT) SIGNOFF_FULL=$(CHECK_SIGNOFF)

.PHONY: checks checks-bad count slvt skew flat-timing ir-clock scan-shift four-state

# A timing script with its log, showing the verdict lines. A script that stops
# without one fails with a pointer to its log.
# $(call check_timer,SCRIPT,LOG,NAME,ENVIRONMENT)
check_timer = ( mkdir -p $(dir $(2)); $(CHECK_ENV) $(4) CHECK_OUT=$(dir $(2)) $(CHECK_TIMER) $(1) > $(2) 2>&1; \
    status=$$?; grep -E '^(PASS|FAIL|NOTE) ' $(2) || echo "FAIL $(3): stopped without a verdict; see $(2)"; \
    grep -q '^PASS ' $(2) && ! grep -q '^FAIL ' $(2) && exit $$status; exit 1 )

# Commands of the checks
CHECK_LEVELS = adapt_lane=$(CHECK_LAYOUT)/adapt_lane adapt_top=$(CHECK_LAYOUT)/adapt_top
check_count = python3 $(CHECKS)/count.py $(CHECK_LEVELS)
check_slvt = python3 $(CHECKS)/slvt.py $(CHECK_LEVELS)
# Timing checks run one corner a session (see flat_design.tcl).
check_skew = ( status=0; \
    for corner in ss ff; do \
        $(call check_timer,$(CHECKS)/skew.tcl,$(CHECK_OUT)/skew/lane_$$corner.log,skew adapt_lane $$corner, \
            SKEW_SCOPE=lane CHECK_CORNER=$$corner) || status=1; \
        $(call check_timer,$(CHECKS)/skew.tcl,$(CHECK_OUT)/skew/hierarchy_$$corner.log,skew hierarchy $$corner, \
            SKEW_SCOPE=hierarchy CHECK_CORNER=$$corner) || status=1; \
    done; exit $$status )
# Flat timing takes one session a mode and corner, because each mode file sets
# the mode that top.sdc reads.
FLAT_MODES ?= func shift mbist
check_flat_timing = ( status=0; \
    for mode in $(FLAT_MODES); do \
        for corner in ss ff; do \
            $(call check_timer,$(CHECKS)/flat_timing.tcl,$(CHECK_OUT)/flat-timing/timing_$${mode}_$$corner.log,flat-timing $$mode $$corner, \
                CHECK_MODE=$$mode CHECK_CORNER=$$corner) || status=1; \
        done; \
    done; exit $$status )
check_ir_clock = python3 $(CHECKS)/ir_clock.py --layout $(CHECK_LAYOUT) --lane-ir $(CHECK_SIGNOFF)/adapt_lane/ir --top-ir $(CHECK_SIGNOFF)/adapt_top/ir
# Verilator turns the top with its eight lanes into 640 MB of C++, about an
# hour to compile on three threads, so the top's chains run in the simulator.
check_scan_shift = ( status=0; \
    python3 $(CHECKS)/scan_shift.py adapt_lane --layout $(CHECK_LAYOUT) --jobs $(CHECK_THREADS) || status=1; \
    python3 $(CHECKS)/scan_shift.py adapt_top --layout $(CHECK_LAYOUT) --simulate "$(SIMULATE)" || status=1; \
    exit $$status )
check_four_state = python3 $(CHECKS)/four_state.py --simulate "$(SIMULATE)" --netlists $(CHECK_LAYOUT)

count:
	@$(check_count)

slvt:
	@$(check_slvt)

skew:
	@$(check_skew)

flat-timing:
	@$(check_flat_timing)

ir-clock:
	@$(check_ir_clock)

scan-shift:
	@$(check_scan_shift)

four-state:
	@$(check_four_state)

# Every check, each run even when an earlier one fails
checks:
	@status=0; \
	$(check_count) || status=1; \
	$(check_slvt) || status=1; \
	$(check_skew) || status=1; \
	$(check_flat_timing) || status=1; \
	$(check_ir_clock) || status=1; \
	$(check_scan_shift) || status=1; \
	$(check_four_state) || status=1; \
	exit $$status

# Each check on a bad input, which it must fail. The target fails when any
# check passes its bad input, and names that check.
BAD := $(CHECK_OUT)/bad
expect_failure = if $(1) > $(BAD)/$(2).log 2>&1; then cat $(BAD)/$(2).log; \
    echo "check $(2) passed its bad input"; status=1; else grep -E '^(FAIL|NOTE) ' $(BAD)/$(2).log; fi

# The lane's routed views with one leaf clock net 200 times slower, and with
# SE and D swapped on one scan flop. The top's drop reports with one clock gate
# and one lane's supply node above their shares.
bad_skew = $(call check_timer,$(CHECKS)/skew.tcl,$(BAD)/skew/lane.log,skew adapt_lane, \
    SKEW_SCOPE=lane CHECK_CORNER=ss LAYOUT_DIR=$(BAD)/layout SIGNOFF_FULL=$(BAD)/none)
bad_flat_timing = $(call check_timer,$(CHECKS)/flat_timing.tcl,$(BAD)/flat-timing/timing.log,flat-timing, \
    CHECK_MODE=func CHECK_CORNER=ss LAYOUT_DIR=$(BAD)/layout SIGNOFF_FULL=$(BAD)/none)
bad_ir_clock = python3 $(CHECKS)/ir_clock.py --lane-ir $(CHECK_SIGNOFF)/adapt_lane/ir --top-ir $(BAD)/ir-clock/top \
    --top-def $(CHECK_SIGNOFF)/adapt_top/layout/final.def
bad_scan_shift = python3 $(CHECKS)/scan_shift.py adapt_lane --netlist $(BAD)/scan/adapt_lane.v \
    --layout-log $(CHECK_LAYOUT)/adapt_lane/place.log --out $(BAD)/scan --jobs $(CHECK_THREADS)

checks-bad:
	@mkdir -p $(BAD)/layout/adapt_lane; status=0; \
	$(call expect_failure,python3 $(CHECKS)/count.py adapt_lane=:$(CHECK_CASES)/lane_small.def,count); \
	$(call expect_failure,python3 $(CHECKS)/slvt.py adapt_lane=:$(CHECK_CASES)/lane_small.def,slvt); \
	python3 $(CHECKS)/make_bad.py slow-clock $(CHECK_LAYOUT)/adapt_lane/final.spef $(BAD)/layout/adapt_lane/final.spef \
	    && ln -sf $(abspath $(CHECK_LAYOUT)/adapt_lane/final.v) $(BAD)/layout/adapt_lane/final.v || status=1; \
	$(call expect_failure,$(bad_skew),skew); \
	$(call expect_failure,$(bad_flat_timing),flat-timing); \
	python3 $(CHECKS)/make_bad.py hot-clock $(CHECK_SIGNOFF)/adapt_top/ir $(CHECK_SIGNOFF)/adapt_top/layout/final.def \
	    $(BAD)/ir-clock/top || status=1; \
	$(call expect_failure,$(bad_ir_clock),ir-clock); \
	python3 $(CHECKS)/make_bad.py swap-pins $(CHECK_LAYOUT)/adapt_lane/final.v $(BAD)/scan/adapt_lane.v SE D \
	    || status=1; \
	$(call expect_failure,$(bad_scan_shift),scan-shift); \
	$(call expect_failure,python3 $(CHECKS)/four_state.py --simulate "$(SIMULATE)" \
	    --files $(CHECK_CASES)/four_state_unreset.sv --out $(BAD)/four-state,four-state); \
	exit $$status
