# Release 1.3 bench: hand-written mutants on the lines that the ECO changed,
# simulated on scratch copies of the patched sources in build/eco-mutants.
#   make eco-mutants                         every mutant of the script's list
#   make eco-mutants ECO_MUTANTS=equivalent  the bad input: a change that is
#                                            no change survives and fails
#
# Each simulation gets one simulating and one building thread
# (SIM_SINGLE_THREAD), and ECO_MUTANT_JOBS of them run at a time.

ECO_MUTANTS_OUT := build/eco-mutants
ECO_MUTANTS ?=
ECO_MUTANT_JOBS ?= 2

.PHONY: eco-mutants

eco-mutants: eco-src
	python3 scripts/eco/mutants.py --src $(ECO_SRC) --out $(ECO_MUTANTS_OUT) --kit $(KIT_SEQUENTIAL) \
	    --jobs $(ECO_MUTANT_JOBS) $(if $(ECO_MUTANTS),--mutants $(ECO_MUTANTS)) \
	    --simulate '$(call simulate_bench,{files},ADAPT_NUM_BANKS=8,$(SIM_SINGLE_THREAD) {plusargs})'
