# Adaptation engine: synthesis, equivalence, layout and sign-off

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE all synth-lane synth-top equiv-lane equiv-lane-placed \
        early-lane early-top bench bench-lane bench-top bench-banks4 signoff signoff-lane signoff-top \
        signoff-eco signoff-lane-eco signoff-top-eco ci clean-synth \
        handoff

.DEFAULT_GOAL := all
include tools/tools.mk
include scripts/checks/checks.mk

all: synth-lane synth-top

# Sources, as the design descriptions list them
design_words = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
    print(" ".join(["-I" + i for i in d.get("inc") or []] + ["-D" + k + "=" + str(v) for k, v in (d.get("defines") or {}).items()] + d["files"]))' $(1))

LANE_DESIGN := designs/adapt_lane.json
TOP_DESIGN := design.json
LANE_SOURCES := $(call design_words,$(LANE_DESIGN))
TOP_SOURCES := $(call design_words,$(TOP_DESIGN))
source_files = $(filter-out -I% -D%,$(1))
include_dirs = $(patsubst -I%,%,$(filter -I%,$(1)))

# Content stamp: $(call stamp,FILES,WORDS)
# Each stage depends on a stamp that holds the hash of its inputs, tool versions
# and options, and the stamp is rewritten only when that hash moves. Stages then
# follow content, not dates, which a fresh checkout resets.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(TOOL_VERSIONS)'; echo '$(2)'; sha256sum $(1) $(foreach dir,$(call include_dirs,$(1)),$(wildcard $(dir)/*.svh)); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Synthesis
SYNTH := build/synth
LANE_NETLIST := $(SYNTH)/adapt_lane/adapt_lane.v
TOP_NETLIST := $(SYNTH)/adapt_top/adapt_top.v
LANE_SYNTH_SDC := constraints/adapt_lane/func.sdc
TOP_SYNTH_SDC := constraints/adapt_top/func.sdc
LANE_SDC_FILES := $(wildcard constraints/adapt_lane/*.sdc)
TOP_SDC_FILES := $(wildcard constraints/adapt_top/*.sdc)

# The top is built with the lane as a black box. Once the lane's timing view
# exists, LANE_LIB gives the top the lane's real arcs.
LANE_LIB ?=

synth-lane: $(LANE_NETLIST)
synth-top: $(TOP_NETLIST)

$(SYNTH)/adapt_lane/inputs.sha: FORCE
	$(call stamp,$(call source_files,$(LANE_SOURCES)) $(LANE_SDC_FILES) $(SYNTH_SCRIPTS),$(SYNTHESIZE))

$(SYNTH)/adapt_top/inputs.sha: FORCE
	$(call stamp,$(call source_files,$(TOP_SOURCES)) $(TOP_SDC_FILES) $(SYNTH_SCRIPTS) $(LANE_LIB),$(SYNTHESIZE) $(LANE_LIB))

$(LANE_NETLIST): $(SYNTH)/adapt_lane/inputs.sha
	printf '%s\n' $(LANE_SOURCES) > $(@D)/files.txt
	rm -rf $(@D)/stages
	$(SYNTHESIZE) top=adapt_lane out=$(@D) files=$(@D)/files.txt sdc=$(LANE_SYNTH_SDC) > $(@D)/synth.log 2>&1 \
	    || { tail -30 $(@D)/synth.log; exit 1; }
	cat $(@D)/results.txt $(@D)/threshold.txt

$(TOP_NETLIST): $(SYNTH)/adapt_top/inputs.sha
	printf '%s\n' $(TOP_SOURCES) > $(@D)/files.txt
	rm -rf $(@D)/stages
	$(SYNTHESIZE) top=adapt_top out=$(@D) files=$(@D)/files.txt sdc=$(TOP_SYNTH_SDC) \
	    blackbox=adapt_lane $(if $(LANE_LIB),block_lib=$(LANE_LIB)) > $(@D)/synth.log 2>&1 \
	    || { tail -30 $(@D)/synth.log; exit 1; }
	cat $(@D)/results.txt $(@D)/threshold.txt

# Equivalence with the RTL
EQUIV_OUT := build/equiv
LANE_PLACED_NETLIST ?= build/layout/adapt_lane/place.v

equiv-lane: $(EQUIV_OUT)/adapt_lane/passed
equiv-lane-placed: $(EQUIV_OUT)/adapt_lane_placed/passed

$(EQUIV_OUT)/adapt_lane/inputs.sha: FORCE
	$(call stamp,$(LANE_NETLIST) $(call source_files,$(LANE_SOURCES)) $(EQUIV_SCRIPTS),$(EQUIVALENCE))

$(EQUIV_OUT)/adapt_lane/passed: $(EQUIV_OUT)/adapt_lane/inputs.sha $(LANE_NETLIST)
	printf '%s\n' $(LANE_SOURCES) > $(@D)/files.txt
	$(EQUIVALENCE) adapt_lane $(LANE_NETLIST) $(SYNTH)/adapt_lane/stages $(@D) $(@D)/files.txt
	touch $@

$(EQUIV_OUT)/adapt_lane_placed/inputs.sha: FORCE
	$(call stamp,$(LANE_PLACED_NETLIST) $(call source_files,$(LANE_SOURCES)) $(EQUIV_SCRIPTS),$(EQUIVALENCE))

$(EQUIV_OUT)/adapt_lane_placed/passed: $(EQUIV_OUT)/adapt_lane_placed/inputs.sha $(LANE_PLACED_NETLIST)
	printf '%s\n' $(LANE_SOURCES) > $(@D)/files.txt
	$(EQUIVALENCE) adapt_lane $(LANE_PLACED_NETLIST) $(SYNTH)/adapt_lane/stages $(@D) $(@D)/files.txt scan
	touch $@

# Sign-off
SIGNOFF_CORES ?= 4
SIGNOFF = signoff run -j $(SIGNOFF_CORES)
BENCH_CHECKS ?= lock,design,bench,coverage,mutants
LANE_PLACED_DEF ?= build/layout/adapt_lane/place.def
TOP_PLACED_DEF ?= build/layout/adapt_top/place.def

# Register-file view that sign-off reads: the platform's Liberty without its
# internal energy, since the specification takes 1.2 mW a macro for power and
# drop, and the configuration adds that to each instance.
MACRO_VIEW := build/views/fakeregfile_64x64.lib

$(MACRO_VIEW): scripts/macro_view.py
	mkdir -p $(@D)
	python3 scripts/macro_view.py $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $@

# Early runs judge the placed DEF once there is one, else the synthesized netlist.
early-lane: $(LANE_NETLIST) $(MACRO_VIEW)
	$(SIGNOFF) signoff/adapt_lane.toml --early $(firstword $(wildcard $(LANE_PLACED_DEF)) $(LANE_NETLIST)) \
	    --out build/signoff-early/adapt_lane

early-top: $(TOP_NETLIST)
	$(SIGNOFF) signoff/adapt_top.toml --early $(firstword $(wildcard $(TOP_PLACED_DEF)) $(TOP_NETLIST)) \
	    --out build/signoff-early/adapt_top

bench: bench-lane bench-top

bench-lane: $(MACRO_VIEW) bench-vectors
	$(SIGNOFF) signoff/adapt_lane.toml --only $(BENCH_CHECKS) --out build/signoff-bench/adapt_lane

bench-top: bench-vectors
	$(SIGNOFF) signoff/adapt_top.toml --only $(BENCH_CHECKS) --out build/signoff-bench/adapt_top

# The 4-bank build of the testbench, which sign-off's bench can't make because
# it takes no parameter or define. It runs the forwarding case of two groups in
# one bank and a BIST over all 128 words of the macros. Both runs go even when
# the first fails. The testbench's default vector folder is release 1.3's
# patched copy, so every run names tests/cases.
BANKS4 := build/bench-banks4
BANKS4_RUNS := forwarding4 bist_words
KIT_SEQUENTIAL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

bench-banks4:
	mkdir -p $(BANKS4)
	printf '%s\n' $(KIT_SEQUENTIAL) $(call source_files,$(TOP_SOURCES)) \
	    sim/macro_fault_pkg.sv sim/fakeregfile_128x64.sv tb/adapt_tb.sv > $(BANKS4)/files.txt
	status=0; \
	for run in $(BANKS4_RUNS); do \
	    log=$(BANKS4)/$$run.log; \
	    $(call simulate_bench,$(BANKS4)/files.txt,ADAPT_NUM_BANKS=4,+test=$$run +period_ns=0.941 +cases=tests/cases) \
	        > $$log 2>&1 && tail -1 $$log | grep -qx 'BENCH PASS' && tail -3 $$log || { tail -20 $$log; status=1; }; \
	done; \
	exit $$status

# Whole runs, the lane first, because the top's levels check reads its
# report. The top's layout goes on beside the lane's sign-off, and the checks
# that read the layouts and sign-off's extraction go beside the top's
# sign-off. The drop check at the clock buffers reads the top's drop reports,
# so it comes last. SIGNOFF_RECORD=--record writes the runs' figures to
# runs/signoff.csv.
SIGNOFF_RECORD ?=

signoff:
	status=0; \
	$(MAKE) -j2 signoff-lane $(TOP_FINAL) || status=1; \
	$(MAKE) -j2 signoff-top checks-beside-signoff || status=1; \
	$(MAKE) ir-clock || status=1; \
	exit $$status

LANE_FINAL ?= build/layout/adapt_lane/final.gds
TOP_FINAL ?= build/layout/adapt_top/final.gds

signoff-lane: $(LANE_NETLIST) $(LANE_FINAL) $(MACRO_VIEW) bench-vectors
	$(SIGNOFF) signoff/adapt_lane.toml $(SIGNOFF_RECORD) --out build/signoff-full/adapt_lane

signoff-top: $(TOP_NETLIST) $(TOP_FINAL) bench-vectors
	$(SIGNOFF) signoff/adapt_top.toml $(SIGNOFF_RECORD) --out build/signoff-full/adapt_top

# Whole runs after a lane ECO, on the ECO's lane and the released top
ECO_SIGNOFF := build/eco/signoff

signoff-eco:
	status=0; \
	$(MAKE) -j2 signoff-lane-eco eco-layout || status=1; \
	$(MAKE) -j2 signoff-top-eco checks-beside-signoff CHECK_LAYOUT=$(ECO_LAYOUT) CHECK_SIGNOFF=$(ECO_SIGNOFF) \
	    || status=1; \
	$(MAKE) ir-clock CHECK_LAYOUT=$(ECO_LAYOUT) CHECK_SIGNOFF=$(ECO_SIGNOFF) || status=1; \
	exit $$status

signoff-lane-eco: $(ECO_LANE_NETLIST) eco-layout $(MACRO_VIEW)
	$(SIGNOFF) signoff/adapt_lane_eco.toml $(SIGNOFF_RECORD) --out $(ECO_SIGNOFF)/adapt_lane

signoff-top-eco: $(TOP_NETLIST) eco-layout
	$(SIGNOFF) signoff/adapt_top_eco.toml $(SIGNOFF_RECORD) --out $(ECO_SIGNOFF)/adapt_top

# Continuous integration
# Independent steps run side by side, and a failing step does not stop the
# others, so one run reports every failure. The bench and synthesis come first,
# then the lane's flow through global placement, then the checks on its netlist
# and on both levels' constraints. CI places only the lane, so the top's early
# run takes the synthesized netlist even where an older top DEF lies in build/.

LANE_PLACE_TARGET ?= place-lane
FLOORPLAN_CHECK_TARGET ?= check-floorplan

ci:
	status=0; \
	$(MAKE) -k -j6 bench-lane bench-top bench-banks4 synth-lane synth-top || status=1; \
	$(MAKE) $(LANE_PLACE_TARGET) || status=1; \
	$(MAKE) -k -j3 equiv-lane-placed early-lane early-top TOP_PLACED_DEF= || status=1; \
	$(MAKE) $(FLOORPLAN_CHECK_TARGET) || status=1; \
	exit $$status

clean-synth:
	rm -rf $(SYNTH) $(EQUIV_OUT)

include flow/flow.mk
include eco/eco.mk
include flow/handoff.mk
