# Tool commands. The Makefile and the flow's rules use only the variables below.

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# Threads, pinned because the machine is shared
SYNTH_THREADS ?= 4
EQUIV_THREADS ?= 4
LAYOUT_THREADS ?= 8

# Synthesis: $(SYNTHESIZE) top=NAME out=DIR files=LIST sdc=FILE [blackbox=NAME] [block_lib=FILE]
SYNTHESIZE = $(SYNTH_TOOL) --run-record $(@D)/run.json tools/synth.tcl threads=$(SYNTH_THREADS)
SYNTH_SCRIPTS := tools/synth.tcl

# Equivalence: $(EQUIVALENCE) TOP NETLIST STAGES OUT_DIR FILE_LIST [scan]
EQUIVALENCE = EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) bash tools/equivalence.sh
EQUIV_WALL_S ?= 1800
EQUIV_SCRIPTS := tools/equivalence.sh

# Layout: $(LAYOUT) SCRIPT runs one Tcl script of the flow and exits
LAYOUT = $(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -no_splash -exit

# Layout tool as a timer for the project's checks: $(LAYOUT_TIMER) SCRIPT
LAYOUT_TIMER = $(LAYOUT_TOOL) -threads $(CHECK_THREADS) -no_splash -exit

# Simulation: $(SIMULATE) FILES.. --top NAME
SIMULATE = $(SIM_TOOL) sim

# Simulation options for one simulating and one building thread, for runs
# that go side by side
SIM_SINGLE_THREAD = --threads 1 --build-threads 1

# Versions, hashed into every stage's stamp
TOOL_VERSIONS := $(shell $(SYNTH_TOOL) --version; $(LAYOUT_TOOL) --version; $(SIM_TOOL) --version; $(EQUIV_TOOL) --version)

# Every tool above must be on PATH
.PHONY: check-tools
check-tools:
	@for tool in $(SYNTH_TOOL) $(LAYOUT_TOOL) $(SIM_TOOL) $(EQUIV_TOOL); do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# Testbench outside sign-off, four-state:
# $(call simulate_bench,FILE_LIST,DEFINE,PLUSARGS) with DEFINE as NAME=VALUE
simulate_bench = $(SIM_TOOL) sim -f $(1) +define+$(2) -Itb --top adapt_tb --timescale 1ns/1ps $(3)
