# The project's own checks, for the targets that sign-off does not measure.
# Each prints one PASS or FAIL line per item and fails on any FAIL.

CHECKS := scripts/checks
CHECK_OUT := build/checks
CHECK_CASES := tests/cases/checks
# The layouts that make builds from the RTL. An ECO's layouts are checked
# with CHECK_LAYOUT=build/eco/layout CHECK_SIGNOFF=build/eco/signoff.
CHECK_LAYOUT ?= build/layout
CHECK_SIGNOFF ?= build/signoff-full
CHECK_THREADS ?= 3
CHECK_TIMER = openroad -threads $(CHECK_THREADS) -no_splash -exit
CHECK_ENV = LAYOUT_DIR=$(CHECK_LAYOUT) SIGNOFF_FULL=$(CHECK_SIGNOFF)

.PHONY: checks checks-beside-signoff checks-bad count slvt skew flat-timing ir-clock scan-shift four-state check-views \
        metal-spacing

# A timing script with its log, showing the verdict lines. A script that stops
# without one fails with a pointer to its log. A session that crashes keeps its
# own exit status, so that checks-bad can tell it from a verdict.
# $(call check_timer,SCRIPT,LOG,NAME,ENVIRONMENT[,TIMER])
check_timer = ( mkdir -p $(dir $(2)); $(CHECK_ENV) $(4) CHECK_OUT=$(dir $(2)) $(or $(5),$(CHECK_TIMER)) $(1) > $(2) 2>&1; \
    status=$$?; grep -E '^(PASS|FAIL|NOTE) ' $(2) || echo "FAIL $(3): stopped without a verdict; see $(2)"; \
    grep -q '^PASS ' $(2) && ! grep -q '^FAIL ' $(2) && exit $$status; test $$status -le 1 || exit $$status; exit 1 )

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
# Timing views against their levels: the port conditions from the routed top,
# each level's own slacks, and the slacks through each view, one corner a
# session. The lane's views are those of CHECK_LAYOUT, which the top's flow
# and sign-off read, and the hand-off's of both levels. These sessions run in
# the timer that writes the views, so that the check measures the views alone:
# sign-off's timer reads a few of the kit's conditional arcs differently (see
# doc/checks.rst).
VIEWS_OUT := $(CHECK_OUT)/views
HANDOFF_DIR ?= $(HANDOFF)
VIEW_TIMER = $(LAYOUT_TIMER)
view_session = $(call check_timer,$(CHECKS)/view_arcs.tcl,$(VIEWS_OUT)/$(1)_$(2)_$(3).log,views $(1) $(2) $(3), \
    VIEW_LEVEL=$(1) CHECK_CORNER=$(2) VIEW_SIDE=$(if $(filter level,$(3)),level,view) VIEW_TAG=$(3) $(4),$(VIEW_TIMER))
view_compare = python3 $(CHECKS)/views.py $(1) $(2) $(VIEWS_OUT)/slacks_$(1)_$(2)_level.txt \
    $(VIEWS_OUT)/slacks_$(1)_$(2)_$(3).txt | sed 's/^\([A-Z]*\) views: /\1 views $(3): /'
view_corner = ( status=0; \
    $(call check_timer,$(CHECKS)/view_conditions.tcl,$(VIEWS_OUT)/conditions_$(1).log,views conditions $(1), \
        CHECK_CORNER=$(1),$(VIEW_TIMER)) || exit 1; \
    $(call view_session,adapt_lane,$(1),level) || status=1; \
    $(call view_session,adapt_top,$(1),level) || status=1; \
    $(call view_session,adapt_lane,$(1),layout) || status=1; \
    $(call view_session,adapt_lane,$(1),handoff,VIEW_LIB=$(HANDOFF_DIR)/lib/adapt_lane_$(1).lib \
        VIEW_LEF=$(HANDOFF_DIR)/lef/adapt_lane.lef) || status=1; \
    $(call view_session,adapt_top,$(1),handoff,VIEW_LIB=$(HANDOFF_DIR)/lib/adapt_top_$(1).lib \
        VIEW_LEF=$(HANDOFF_DIR)/lef/adapt_top.lef) || status=1; \
    $(call view_compare,adapt_lane,$(1),layout) || status=1; \
    $(call view_compare,adapt_lane,$(1),handoff) || status=1; \
    $(call view_compare,adapt_top,$(1),handoff) || status=1; \
    exit $$status )
# The corners run one after another, so that the sessions keep to
# CHECK_THREADS.
VIEW_CORNERS ?= ss ff tt
check_views = ( status=0; \
    for corner in $(VIEW_CORNERS); do \
        $(call view_corner,$${corner}) > $(VIEWS_OUT)/$$corner.out 2>&1 || status=1; \
        cat $(VIEWS_OUT)/$$corner.out; \
    done; exit $$status )
check_ir_clock = python3 $(CHECKS)/ir_clock.py --layout $(CHECK_LAYOUT) --lane-ir $(CHECK_SIGNOFF)/adapt_lane/ir --top-ir $(CHECK_SIGNOFF)/adapt_top/ir
# Verilator turns the top with its eight lanes into 640 MB of C++, about an
# hour to compile on three threads, so the top's chains run in the simulator.
check_scan_shift = ( status=0; \
    python3 $(CHECKS)/scan_shift.py adapt_lane --layout $(CHECK_LAYOUT) --out $(CHECK_OUT)/scan-shift/adapt_lane \
        --jobs $(CHECK_THREADS) || status=1; \
    python3 $(CHECKS)/scan_shift.py adapt_top --layout $(CHECK_LAYOUT) --out $(CHECK_OUT)/scan-shift/adapt_top \
        --simulate "$(SIMULATE)" || status=1; \
    exit $$status )
# Gaps on M1 to M3 at every edge, long or short, over each level's whole GDS
check_metal_spacing = python3 $(CHECKS)/metal_spacing.py adapt_lane=$(CHECK_LAYOUT)/adapt_lane/final.gds \
    adapt_top=$(CHECK_LAYOUT)/adapt_top/final.gds --out $(CHECK_OUT)/metal-spacing
check_four_state = python3 $(CHECKS)/four_state.py --simulate "$(SIMULATE)" --netlists $(CHECK_LAYOUT) \
    --out $(CHECK_OUT)/four-state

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

# The hand-off views are among those compared.
checks check-views: handoff

check-views:
	@mkdir -p $(VIEWS_OUT); $(check_views)

four-state:
	@$(check_four_state)

metal-spacing:
	@$(check_metal_spacing)

# Every check but the drop at the clock buffers, each run even when an earlier
# one fails, setting status
check_beside_signoff = $(check_count) || status=1; \
    $(check_slvt) || status=1; \
    $(check_skew) || status=1; \
    $(check_flat_timing) || status=1; \
    mkdir -p $(VIEWS_OUT); $(check_views) || status=1; \
    $(check_scan_shift) || status=1; \
    $(check_four_state) || status=1; \
    $(check_metal_spacing) || status=1;

# The same checks beside a running sign-off of the top. The top's
# extraction comes first in that run, so the checks wait
# for it, at most 30 minutes, and never read an earlier run's files. The
# start mark comes before the hand-off views, since the extraction can end
# while they are written.
checks-beside-signoff:
	@mkdir -p $(CHECK_OUT); touch $(CHECK_OUT)/beside.start; \
	log=$(CHECK_SIGNOFF)/adapt_top/parasitics/SS.log; \
	for wait in $$(seq 180); do \
	    test $$log -nt $(CHECK_OUT)/beside.start && grep -q '^SCRIPT FINISHED' $$log \
	        && test -s $(CHECK_SIGNOFF)/adapt_top/parasitics/FF.spef && break; \
	    sleep 10; \
	done; \
	test $$log -nt $(CHECK_OUT)/beside.start && grep -q '^SCRIPT FINISHED' $$log \
	    || { echo "FAIL checks: the top's sign-off extraction did not end within 30 minutes"; exit 1; }; \
	status=0; \
	$(MAKE) --no-print-directory handoff || status=1; \
	$(check_beside_signoff) \
	exit $$status

# Every check, each run even when an earlier one fails
checks:
	@status=0; \
	$(check_beside_signoff) \
	$(check_ir_clock) || status=1; \
	exit $$status

# Each check on a bad input, which it must fail. A bad input is caught only
# when the check ends with status 1 and prints its own FAIL line for the item,
# as bad_verdict_NAME below gives it. A pass, a crash, a missing input or a
# session that stops without a verdict fails the target and names the check.
BAD := $(CHECK_OUT)/bad
expect_failure = $(1) > $(BAD)/$(2).log 2>&1; result=$$?; \
    if test $$result -eq 1 && grep -Eq '^FAIL $(or $(bad_verdict_$(2)),$(error no bad_verdict_$(2)))' $(BAD)/$(2).log \
            && ! grep -q '^Traceback (most recent call last)' $(BAD)/$(2).log; then \
        grep -E '^(FAIL|NOTE) ' $(BAD)/$(2).log; \
    else \
        cat $(BAD)/$(2).log; \
        if test $$result -eq 0; then echo "FAIL checks-bad: $(2) passed its bad input"; \
        else echo "FAIL checks-bad: $(2) ended without its verdict on its bad input (exit status $$result)"; fi; \
        status=1; \
    fi

# Verdict lines of the bad inputs, as extended regular expressions after "FAIL "
bad_verdict_count = count adapt_lane: [0-9,]+ instances as placed
bad_verdict_slvt = slvt adapt_lane: [0-9.]+% SLVT of
bad_verdict_skew = skew adapt_lane SS: [0-9.]+ ps over [0-9]+ registers
bad_verdict_flat-timing = flat-timing SS func: setup WNS -[0-9.]+ ps
bad_verdict_ir-clock = ir-clock (lane|top) buffers \(.*\) at 1x: [0-9.]+% of
bad_verdict_scan-shift = scan-shift adapt_lane: chain [0-9]+: (no shifted pattern|pattern after)
bad_verdict_scan-shift-spare = scan-shift adapt_lane: chain [0-9]+: spare flop [^ ]+ on the chain
bad_verdict_floorplan = spare_clusters: [0-9]+ clusters, worst [0-9.]+ um
bad_verdict_four-state = four-state: control outputs unknown in [0-9]+ of
bad_verdict_views = views: adapt_lane FF: [0-9]+ arcs, most optimistic
bad_verdict_metal-spacing = metal-spacing metal_tip_gap M3: 1 gaps under 18 nm, 14.0 nm at
bad_verdict_release-layouts = release layout build/layout/adapt_lane/final.def: [0-9a-f]+, the release has

# The lane's routed views with one leaf clock net 200 times slower, with SE
# and D swapped on one scan flop, and with a spare flop put into a chain. The
# top's drop reports with one clock gate and one lane's supply node above
# their shares.
bad_skew = $(call check_timer,$(CHECKS)/skew.tcl,$(BAD)/skew/lane.log,skew adapt_lane, \
    SKEW_SCOPE=lane CHECK_CORNER=ss LAYOUT_DIR=$(BAD)/layout SIGNOFF_FULL=$(BAD)/none)

# The routed design with one lane output net of the stitched SPEF stretched to
# a long wire. flat_spef.tcl stitches the SPEF at SS first, into the folder
# that flat-timing uses, where a current one is kept. The spoiled file goes
# where flat_timing.tcl keeps its stitched SPEF, with the record of its
# inputs, so that the session takes it as current and reads every other view
# from the real build.
FLAT_SPEF := $(CHECK_OUT)/flat-spef/adapt_top_ss.spef
BAD_FLAT_SPEF := $(BAD)/flat-spef/adapt_top_ss.spef
bad_flat_spef = mkdir -p $(dir $(BAD_FLAT_SPEF)) && rm -f $(BAD_FLAT_SPEF) \
    && $(CHECK_ENV) CHECK_OUT=$(CHECK_OUT)/flat-timing/ CHECK_CORNER=ss $(CHECK_TIMER) $(CHECKS)/flat_spef.tcl \
        > $(BAD)/flat-spef/stitch.log 2>&1 \
    && python3 $(CHECKS)/make_bad.py long-wire $(FLAT_SPEF) $(BAD_FLAT_SPEF) \
    || { tail -5 $(BAD)/flat-spef/stitch.log; status=1; }
bad_flat_timing = ( test -f $(BAD_FLAT_SPEF) || { echo "FAIL flat-timing: no $(BAD_FLAT_SPEF)"; exit 1; }; \
    $(call check_timer,$(CHECKS)/flat_timing.tcl,$(BAD)/flat-timing/timing.log,flat-timing, \
        CHECK_MODE=func CHECK_CORNER=ss) )
bad_ir_clock = python3 $(CHECKS)/ir_clock.py --lane-ir $(CHECK_SIGNOFF)/adapt_lane/ir --top-ir $(BAD)/ir-clock/top \
    --top-def $(CHECK_SIGNOFF)/adapt_top/layout/final.def --layout $(CHECK_LAYOUT)
bad_scan_shift = python3 $(CHECKS)/scan_shift.py adapt_lane --netlist $(BAD)/scan/adapt_lane.v --layout $(CHECK_LAYOUT) \
    --layout-log $(CHECK_LAYOUT)/adapt_lane/place.log --out $(BAD)/scan --jobs $(CHECK_THREADS)
bad_scan_spare = python3 $(CHECKS)/scan_shift.py adapt_lane --netlist $(BAD)/scan/adapt_lane_spare.v \
    --layout $(CHECK_LAYOUT) --out $(BAD)/scan-spare --jobs $(CHECK_THREADS)

# The placed lane with one macro turned, one sample pin moved east and its
# first spare cluster removed, as check-floorplan spoils it
bad_floorplan = ( python3 scripts/spoil_def.py $(CHECK_LAYOUT)/adapt_lane/place.def $(BAD)/floorplan/adapt_lane.def \
    && DESIGN=adapt_lane DEF=$(BAD)/floorplan/adapt_lane.def REPORTS=$(CHECK_LAYOUT)/adapt_lane/reports \
        $(CHECK_FLOORPLAN) )

# The lane's slow view given as its fast one, as a session with both corners
# loaded writes it, against the lane's own fast slacks. The fast conditions
# and those slacks are made here as check-views makes them, in the bad folder.
BAD_VIEWS := $(BAD)/views
BAD_CONDITIONS := VIEW_CONDITIONS=$(BAD_VIEWS)/conditions_adapt_lane_ff.tcl
bad_views = ( $(call check_timer,$(CHECKS)/view_conditions.tcl,$(BAD_VIEWS)/conditions_ff.log,views conditions ff, \
        CHECK_CORNER=ff,$(VIEW_TIMER)) || exit 1; \
    $(call check_timer,$(CHECKS)/view_arcs.tcl,$(BAD_VIEWS)/adapt_lane_ff_level.log,views adapt_lane ff level, \
        VIEW_LEVEL=adapt_lane CHECK_CORNER=ff VIEW_SIDE=level VIEW_TAG=level $(BAD_CONDITIONS),$(VIEW_TIMER)) || exit 1; \
    $(call check_timer,$(CHECKS)/view_arcs.tcl,$(BAD_VIEWS)/adapt_lane_ff_bad.log,views adapt_lane ff bad, \
        VIEW_LEVEL=adapt_lane CHECK_CORNER=ff VIEW_SIDE=view VIEW_TAG=bad \
        VIEW_LIB=$(CHECK_LAYOUT)/adapt_lane/views/adapt_lane_ss.lib $(BAD_CONDITIONS),$(VIEW_TIMER)) || exit 1; \
    python3 $(CHECKS)/views.py adapt_lane ff $(BAD_VIEWS)/slacks_adapt_lane_ff_level.txt \
        $(BAD_VIEWS)/slacks_adapt_lane_ff_bad.txt )

checks-bad:
	@mkdir -p $(BAD)/layout/adapt_lane; status=0; \
	$(call expect_failure,python3 $(CHECKS)/count.py adapt_lane=:$(CHECK_CASES)/lane_small.def,count); \
	$(call expect_failure,python3 $(CHECKS)/slvt.py adapt_lane=:$(CHECK_CASES)/lane_small.def,slvt); \
	python3 $(CHECKS)/make_bad.py slow-clock $(CHECK_LAYOUT)/adapt_lane/final.spef $(BAD)/layout/adapt_lane/final.spef \
	    && ln -sf $(abspath $(CHECK_LAYOUT)/adapt_lane/final.v) $(BAD)/layout/adapt_lane/final.v || status=1; \
	$(call expect_failure,$(bad_skew),skew); \
	$(bad_flat_spef); \
	$(call expect_failure,$(bad_flat_timing),flat-timing); \
	python3 $(CHECKS)/make_bad.py hot-clock $(CHECK_SIGNOFF)/adapt_top/ir $(CHECK_SIGNOFF)/adapt_top/layout/final.def \
	    $(BAD)/ir-clock/top || status=1; \
	$(call expect_failure,$(bad_ir_clock),ir-clock); \
	python3 $(CHECKS)/make_bad.py swap-pins $(CHECK_LAYOUT)/adapt_lane/final.v $(BAD)/scan/adapt_lane.v SE D \
	    || status=1; \
	$(call expect_failure,$(bad_scan_shift),scan-shift); \
	python3 $(CHECKS)/make_bad.py spare-on-chain $(CHECK_LAYOUT)/adapt_lane/final.v $(BAD)/scan/adapt_lane_spare.v \
	    || status=1; \
	$(call expect_failure,$(bad_scan_spare),scan-shift-spare); \
	mkdir -p $(BAD)/floorplan; \
	$(call expect_failure,$(bad_floorplan),floorplan); \
	$(call expect_failure,python3 $(CHECKS)/four_state.py --simulate "$(SIMULATE)" \
	    --files $(CHECK_CASES)/four_state_unreset.sv --out $(BAD)/four-state,four-state); \
	$(call expect_failure,$(bad_views),views); \
	$(call expect_failure,python3 $(CHECKS)/layout_hashes.py $(CHECK_CASES)/release_layouts_bad.sha256 \
	    --only adapt_lane,release-layouts); \
	python3 $(CHECKS)/make_bad.py boxes $(CHECK_CASES)/metal_tip_gap.txt $(BAD)/metal-spacing/metal_tip_gap.gds \
	    || status=1; \
	$(call expect_failure,python3 $(CHECKS)/metal_spacing.py metal_tip_gap=$(BAD)/metal-spacing/metal_tip_gap.gds \
	    --out $(BAD)/metal-spacing,metal-spacing); \
	exit $$status
