# Hand-off views of both levels from the final databases of the release, into
# build/handoff. After an ECO, HANDOFF_LAYOUT=build/eco/layout and
# IR_SIGNOFF=build/eco/signoff take the ECO's lane and the released top.
# Each view is written in a session of its own, Liberty and SPEF one corner a
# session, and a recipe fails when its file is missing or empty.

HANDOFF := build/handoff
HANDOFF_LAYOUT ?= $(LAYOUT_DIR)
HANDOFF_LEVELS := adapt_lane adapt_top
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift mbist
HANDOFF_SCRIPTS := $(FLOW_COMMON) $(wildcard flow/handoff/*.tcl) $(LANE_SDC_FILES) $(TOP_SDC_FILES)

HANDOFF_VIEWS := $(HANDOFF)/gds/adapt_top.gds $(HANDOFF)/lef/adapt_top.lef $(HANDOFF)/lef/adapt_lane.lef \
    $(foreach level,$(HANDOFF_LEVELS), \
        $(HANDOFF)/netlist/$(level).v $(HANDOFF)/netlist/$(level)_physical.v \
        $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/$(level)_$(corner).lib $(HANDOFF)/spef/$(level)_$(corner).spef) \
        $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/sdc/$(level)_$(mode).sdc))

.PHONY: ir-report

handoff: $(HANDOFF_VIEWS)
	@cd $(HANDOFF) && ls -l $(patsubst $(HANDOFF)/%,%,$(HANDOFF_VIEWS))

$(HANDOFF)/scripts.sha: FORCE
	$(call stamp,$(HANDOFF_SCRIPTS),$(LAYOUT))

# A view session, its log beside its file: $(call handoff_session,SCRIPT,LEVEL,VARIABLES)
handoff_session = mkdir -p $(@D) && LEVEL=$(2) $(3) HANDOFF_OUT=$(HANDOFF) LAYOUT_DIR=$(HANDOFF_LAYOUT) \
    LANE_VIEWS=$(HANDOFF_LAYOUT)/adapt_lane/views \
    $(call run_stage,flow/handoff/$(1),$(basename $@).log) && $(call handoff_written,$@)
handoff_written = { test -s $(1) || { echo "$(1) was not written"; exit 1; }; }

final_database = $(HANDOFF_LAYOUT)/$(1)/final.odb

# GDS: the flow's final top, which holds the eight lanes already
$(HANDOFF)/gds/adapt_top.gds: $(HANDOFF_LAYOUT)/adapt_top/final.gds
	mkdir -p $(@D)
	cp $< $@

# Abstracts: the top's from its database, and the lane's as the top was built on it
$(HANDOFF)/lef/adapt_top.lef: $(HANDOFF)/scripts.sha $(HANDOFF_LAYOUT)/adapt_top/final.odb
	$(call handoff_session,abstract.tcl,adapt_top)

$(HANDOFF)/lef/adapt_lane.lef: $(HANDOFF_LAYOUT)/adapt_lane/views/adapt_lane.lef
	mkdir -p $(@D)
	cp $< $@

# Netlists, logical and with the physical-only cells, from one session
define handoff_netlist
$(HANDOFF)/netlist/$(1).v: $(HANDOFF)/scripts.sha $(call final_database,$(1))
	$$(call handoff_session,netlist.tcl,$(1))

$(HANDOFF)/netlist/$(1)_physical.v: $(HANDOFF)/netlist/$(1).v
	@$$(call handoff_written,$$@)
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_netlist,$(level))))

# Parasitics and timing views, one corner a session. The top's sessions read
# the lane's hand-off timing view of their corner.
define handoff_corner
$(HANDOFF)/spef/$(1)_$(2).spef: $(HANDOFF)/scripts.sha $(call final_database,$(1)) \
        $(if $(filter adapt_top,$(1)),$(HANDOFF)/lib/adapt_lane_$(2).lib)
	$$(call handoff_session,spef.tcl,$(1),CORNER=$(2))

$(HANDOFF)/lib/$(1)_$(2).lib: $(HANDOFF)/spef/$(1)_$(2).spef
	$$(call handoff_session,liberty.tcl,$(1),CORNER=$(2))
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(level),$(corner)))))

# Constraints by mode, as read after the clock tree with every corner's parasitics
define handoff_mode
$(HANDOFF)/sdc/$(1)_$(2).sdc: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/spef/$(1)_$(corner).spef) \
        $(if $(filter adapt_top,$(1)),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/adapt_lane_$(corner).lib))
	$$(call handoff_session,sdc.tcl,$(1),MODE=$(2))
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_mode,$(level),$(mode)))))

# Virus drop of the lane instances and clock cells, both levels summed, from
# the whole sign-off runs, with a drop map of the top
IR_SIGNOFF ?= build/signoff-full

ir-report:
	python3 scripts/ir_report.py --lane-ir $(IR_SIGNOFF)/adapt_lane/ir --top-ir $(IR_SIGNOFF)/adapt_top/ir \
	    --out $(HANDOFF)/ir_report.rst --png $(HANDOFF)/ir_drop_map.png
