# Layout stages. Each stage is one session of the layout tool, redone when the
# content of its scripts or inputs changes, and each saves a database and a DEF.

LAYOUT_DIR := build/layout
LANE_LAYOUT := $(LAYOUT_DIR)/adapt_lane
TOP_LAYOUT := $(LAYOUT_DIR)/adapt_top
FLOW_COMMON := $(wildcard flow/common/*.tcl)
LANE_FLOW := $(FLOW_COMMON) flow/adapt_lane/setup.tcl $(LANE_SDC_FILES)
LANE_VIEWS := $(LANE_LAYOUT)/views
TOP_FLOW := $(FLOW_COMMON) flow/adapt_top/setup.tcl flow/adapt_top/procs.tcl $(TOP_SDC_FILES)

# Pictures come from the open GUI, which reads the DEF.
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/common/picture.tcl

# A stage's DEF, netlist and SPEF come with its database. Their rules carry an
# empty recipe, so that make looks at their dates again once the stage has run,
# and rebuilds what reads them in the same call.

# Run a stage script, keep its log and show the tail on failure
run_stage = $(LAYOUT) $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }

.PHONY: floorplan-lane pdn-lane place-lane clock-lane route-lane final-lane views-lane \
        ir-grid-top floorplan-top pdn-top place-top check-floorplan check-floorplan-top

floorplan-lane: $(LANE_LAYOUT)/floorplan.odb
pdn-lane: $(LANE_LAYOUT)/pdn.odb
place-lane: $(LANE_LAYOUT)/place.odb
clock-lane: $(LANE_LAYOUT)/clock.odb
route-lane: $(LANE_LAYOUT)/route.odb
final-lane: $(LANE_LAYOUT)/final.gds runs/lane_route.png
views-lane: $(LANE_VIEWS)/adapt_lane.lef
ir-grid-top: $(TOP_LAYOUT)/ir_grid/summary.txt
floorplan-top: $(TOP_LAYOUT)/floorplan.odb
pdn-top: $(TOP_LAYOUT)/pdn.odb
place-top: $(TOP_LAYOUT)/place.odb

# Lane
$(LANE_LAYOUT)/floorplan.sha: FORCE
	$(call stamp,$(LANE_FLOW) flow/adapt_lane/floorplan.tcl,$(LAYOUT))

$(LANE_LAYOUT)/floorplan.odb: $(LANE_LAYOUT)/floorplan.sha $(LANE_NETLIST)
	$(call run_stage,flow/adapt_lane/floorplan.tcl,$(@D)/floorplan.log)

$(LANE_LAYOUT)/pdn.sha: FORCE
	$(call stamp,$(LANE_FLOW) flow/adapt_lane/pdn.tcl,$(LAYOUT))

$(LANE_LAYOUT)/pdn.odb: $(LANE_LAYOUT)/pdn.sha $(LANE_LAYOUT)/floorplan.odb
	$(call run_stage,flow/adapt_lane/pdn.tcl,$(@D)/pdn.log)
	DEF=$(@D)/pdn.def PNG=$(@D)/pdn.png $(PICTURE) > $(@D)/pdn_picture.log 2>&1

# Placement fails on a constraint that matches nothing and on an endpoint
# without a constraint, as well as on the checks inside the script.
$(LANE_LAYOUT)/place.sha: FORCE
	$(call stamp,$(LANE_FLOW) flow/adapt_lane/place.tcl,$(LAYOUT))

$(LANE_LAYOUT)/place.odb: $(LANE_LAYOUT)/place.sha $(LANE_LAYOUT)/pdn.odb
	$(call run_stage,flow/adapt_lane/place.tcl,$(@D)/place.log)
	! grep -E 'STA-036[0-9]|STA-0471' $(@D)/place.log
	! grep -q 'unconstrained endpoints' $(@D)/reports/place_setup_checks.rpt
	DEF=$(@D)/place.def PNG=$(@D)/place.png PICTURE_WIDTH=600 $(PICTURE) > $(@D)/place_picture.log 2>&1

$(LANE_LAYOUT)/place.def $(LANE_LAYOUT)/place.v: $(LANE_LAYOUT)/place.odb
	@:

# Clock tree, with repair and detailed placement behind it
$(LANE_LAYOUT)/clock.sha: FORCE
	$(call stamp,$(LANE_FLOW) flow/adapt_lane/clock.tcl,$(LAYOUT))

$(LANE_LAYOUT)/clock.odb: $(LANE_LAYOUT)/clock.sha $(LANE_LAYOUT)/place.odb
	$(call run_stage,flow/adapt_lane/clock.tcl,$(@D)/clock.log)

# Routing fails on global route overflow and on violations left by the router.
$(LANE_LAYOUT)/route.sha: FORCE
	$(call stamp,$(LANE_FLOW) flow/adapt_lane/route.tcl,$(LAYOUT))

$(LANE_LAYOUT)/route.odb: $(LANE_LAYOUT)/route.sha $(LANE_LAYOUT)/clock.odb
	$(call run_stage,flow/adapt_lane/route.tcl,$(@D)/route.log)

# Final database, DEF and netlist, and the GDS merged with the platform's cells.
# The macros have no layout, so their cells stay empty.
$(LANE_LAYOUT)/final.sha: FORCE
	$(call stamp,$(LANE_FLOW) flow/adapt_lane/finish.tcl flow/adapt_lane/report.tcl,$(LAYOUT))

$(LANE_LAYOUT)/final.odb: $(LANE_LAYOUT)/final.sha $(LANE_LAYOUT)/route.odb
	$(call run_stage,flow/adapt_lane/finish.tcl,$(@D)/finish.log)
	for corner in ss ff; do \
	    CORNER=$$corner $(call run_stage,flow/adapt_lane/report.tcl,$(@D)/report_$$corner.log) || exit 1; \
	done

$(LANE_LAYOUT)/final.def $(LANE_LAYOUT)/final.v: $(LANE_LAYOUT)/final.odb
	@:

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LAYOUT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_MERGE = klayout -zz -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd 'gds_files=$(CELL_GDS)' \
    -rd 'allow_empty=fake.*' -r flow/common/gds_merge.py

$(LANE_LAYOUT)/final.gds: $(LANE_LAYOUT)/final.def flow/common/gds_merge.py
	$(GDS_MERGE) -rd design=adapt_lane -rd def_file=$< -rd 'lef_files=$(LAYOUT_LEFS)' -rd out_file=$@ \
	    > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }

# Picture of the routed lane, registers coloured by bank (0 to 7 in order),
# then the sample register, error unit, update port, clock tree, hold buffers
# and spare cells
LAYOUT_PICTURE = klayout -zz -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd 'lef_files=$(LAYOUT_LEFS)' \
    -r flow/common/layout_picture.py
LANE_PICTURE_GROUPS := $(foreach bank,0 1 2 3 4 5 6 7,^g_bank\[$(bank)\]) ^u_sample ^u_error ^u_update_port \
    ^clkbuf ^hold ^spare_=ffffff

runs/lane_route.png: $(LANE_LAYOUT)/final.def flow/common/layout_picture.py
	$(LAYOUT_PICTURE) -rd def_file=$< -rd png_file=$@ -rd width=1200 -rd 'groups=$(LANE_PICTURE_GROUPS)' \
	    > $(LANE_LAYOUT)/picture.log 2>&1 || { tail -20 $(LANE_LAYOUT)/picture.log; exit 1; }

# Lane views for the top: the abstract and one timing view a corner, each
# corner in a session of its own, from the final database
$(LANE_VIEWS)/views.sha: FORCE
	$(call stamp,$(LANE_FLOW) flow/adapt_lane/views.tcl constraints/adapt_lane/views.sdc,$(LAYOUT))

$(LANE_VIEWS)/adapt_lane.lef: $(LANE_VIEWS)/views.sha $(LANE_LAYOUT)/final.odb
	for corner in ss ff tt; do \
	    CORNER=$$corner $(call run_stage,flow/adapt_lane/views.tcl,$(@D)/views_$$corner.log); \
	done

$(LANE_VIEWS)/adapt_lane_ss.lib $(LANE_VIEWS)/adapt_lane_ff.lib $(LANE_VIEWS)/adapt_lane_tt.lib: $(LANE_VIEWS)/adapt_lane.lef
	@:

# Top grid-only drop analysis
$(TOP_LAYOUT)/ir_grid.sha: FORCE
	$(call stamp,$(FLOW_COMMON) flow/adapt_top/ir_grid.tcl flow/adapt_top/pdn.tcl flow/adapt_top/procs.tcl,$(LAYOUT))

$(TOP_LAYOUT)/ir_grid/summary.txt: $(TOP_LAYOUT)/ir_grid.sha
	$(call run_stage,flow/adapt_top/ir_grid.tcl,$(TOP_LAYOUT)/ir_grid.log)

# Top
TOP_PICTURE = EXTRA_LEF=$(LANE_VIEWS)/adapt_lane.lef PICTURE_NO_GRID=1 $(PICTURE)

$(TOP_LAYOUT)/floorplan.sha: FORCE
	$(call stamp,$(TOP_FLOW) flow/adapt_top/floorplan.tcl,$(LAYOUT))

$(TOP_LAYOUT)/floorplan.odb: $(TOP_LAYOUT)/floorplan.sha $(TOP_NETLIST) $(LANE_VIEWS)/adapt_lane.lef
	$(call run_stage,flow/adapt_top/floorplan.tcl,$(@D)/floorplan.log)

$(TOP_LAYOUT)/pdn.sha: FORCE
	$(call stamp,$(TOP_FLOW) flow/adapt_top/pdn.tcl,$(LAYOUT))

$(TOP_LAYOUT)/pdn.odb: $(TOP_LAYOUT)/pdn.sha $(TOP_LAYOUT)/floorplan.odb
	$(call run_stage,flow/adapt_top/pdn.tcl,$(@D)/pdn.log)

$(TOP_LAYOUT)/place.sha: FORCE
	$(call stamp,$(TOP_FLOW) flow/adapt_top/place.tcl,$(LAYOUT))

$(TOP_LAYOUT)/place.odb: $(TOP_LAYOUT)/place.sha $(TOP_LAYOUT)/pdn.odb
	$(call run_stage,flow/adapt_top/place.tcl,$(@D)/place.log)
	! grep -E 'STA-036[0-9]|STA-0471' $(@D)/place.log
	! grep -E '^  \S' $(@D)/reports/place_setup_checks.rpt
	DEF=$(@D)/place.def PNG=$(@D)/place.png PICTURE_WIDTH=300 $(TOP_PICTURE) > $(@D)/place_picture.log 2>&1

$(TOP_LAYOUT)/place.def $(TOP_LAYOUT)/place.v: $(TOP_LAYOUT)/place.odb
	@:

# Floorplan and scan targets of the placed lane. The second run takes a copy
# with one macro turned and one sample pin moved east, and must fail.
check-floorplan: $(LANE_LAYOUT)/place.odb
	DESIGN=adapt_lane DEF=$(LANE_LAYOUT)/place.def \
	    REPORTS=$(LANE_LAYOUT)/reports $(CHECK_FLOORPLAN) > $(LANE_LAYOUT)/check_floorplan.log 2>&1 \
	    || { cat $(LANE_LAYOUT)/check_floorplan.log; exit 1; }
	tail -3 $(LANE_LAYOUT)/check_floorplan.log
	python3 scripts/spoil_def.py $(LANE_LAYOUT)/place.def $(LANE_LAYOUT)/spoiled.def
	if DESIGN=adapt_lane DEF=$(LANE_LAYOUT)/spoiled.def \
	    REPORTS=$(LANE_LAYOUT)/reports $(CHECK_FLOORPLAN) > $(LANE_LAYOUT)/check_spoiled.log 2>&1; then \
	    echo "the floorplan check passed a spoiled layout"; exit 1; fi
	@echo 'The spoiled layout fails, as it must:'
	@grep FAIL $(LANE_LAYOUT)/check_spoiled.log

CHECK_FLOORPLAN = openroad -no_init -exit scripts/check_floorplan.tcl

# The same for the placed top. The spoiled copy has u_lane0 turned and one
# sample pin moved east.
check-floorplan-top: $(TOP_LAYOUT)/place.odb
	DESIGN=adapt_top DEF=$(TOP_LAYOUT)/place.def EXTRA_LEF=$(LANE_VIEWS)/adapt_lane.lef \
	    REPORTS=$(TOP_LAYOUT)/reports $(CHECK_FLOORPLAN) > $(TOP_LAYOUT)/check_floorplan.log 2>&1 \
	    || { cat $(TOP_LAYOUT)/check_floorplan.log; exit 1; }
	tail -3 $(TOP_LAYOUT)/check_floorplan.log
	python3 scripts/spoil_def.py $(TOP_LAYOUT)/place.def $(TOP_LAYOUT)/spoiled.def adapt_lane
	if DESIGN=adapt_top DEF=$(TOP_LAYOUT)/spoiled.def EXTRA_LEF=$(LANE_VIEWS)/adapt_lane.lef \
	    REPORTS=$(TOP_LAYOUT)/reports $(CHECK_FLOORPLAN) > $(TOP_LAYOUT)/check_spoiled.log 2>&1; then \
	    echo "the floorplan check passed a spoiled layout"; exit 1; fi
	@echo 'The spoiled layout fails, as it must:'
	@grep FAIL $(TOP_LAYOUT)/check_spoiled.log

# Top clock tree, routing and final views. Each stage fails on what its script
# checks: the tree's sinks, global route overflow, timing too far off for
# detailed routing, and violations left by the router.
.PHONY: clock-top route-top eco-top final-top

clock-top: $(TOP_LAYOUT)/clock.odb
route-top: $(TOP_LAYOUT)/route.odb
eco-top: $(TOP_LAYOUT)/eco.odb
final-top: $(TOP_LAYOUT)/final.gds runs/top_route.png

$(TOP_LAYOUT)/clock.sha: FORCE $(LANE_VIEWS)/adapt_lane_ss.lib
	$(call stamp,$(TOP_FLOW) flow/adapt_top/clock.tcl $(LANE_VIEWS)/adapt_lane_ss.lib,$(LAYOUT))

$(TOP_LAYOUT)/clock.odb: $(TOP_LAYOUT)/clock.sha $(TOP_LAYOUT)/place.odb
	$(call run_stage,flow/adapt_top/clock.tcl,$(@D)/clock.log)

# The lane's metal outside its outline, which the top's router keeps clear of
$(TOP_LAYOUT)/lane_edge_metal.tcl: $(LANE_LAYOUT)/final.gds $(LANE_LAYOUT)/final.def flow/common/lane_edge_metal.py
	@mkdir -p $(@D)
	klayout -zz -rd gds_file=$(LANE_LAYOUT)/final.gds -rd def_file=$(LANE_LAYOUT)/final.def -rd out_file=$@ \
	    -r flow/common/lane_edge_metal.py

$(TOP_LAYOUT)/route.sha: FORCE $(TOP_LAYOUT)/lane_edge_metal.tcl
	$(call stamp,$(TOP_FLOW) flow/adapt_top/route.tcl $(TOP_LAYOUT)/lane_edge_metal.tcl,$(LAYOUT))

$(TOP_LAYOUT)/route.odb: $(TOP_LAYOUT)/route.sha $(TOP_LAYOUT)/clock.odb
	$(call run_stage,flow/adapt_top/route.tcl,$(@D)/route.log)

# ECO on the routed top: scan output buffers, test control loads by band and
# shift-mode hold, with only the touched nets routed again
$(TOP_LAYOUT)/eco.sha: FORCE
	$(call stamp,$(TOP_FLOW) flow/adapt_top/eco.tcl,$(LAYOUT))

$(TOP_LAYOUT)/eco.odb: $(TOP_LAYOUT)/eco.sha $(TOP_LAYOUT)/route.odb
	$(call run_stage,flow/adapt_top/eco.tcl,$(@D)/eco.log)

$(TOP_LAYOUT)/final.sha: FORCE
	$(call stamp,$(TOP_FLOW) flow/adapt_top/finish.tcl flow/adapt_top/report.tcl,$(LAYOUT))

$(TOP_LAYOUT)/final.odb: $(TOP_LAYOUT)/final.sha $(TOP_LAYOUT)/eco.odb
	$(call run_stage,flow/adapt_top/finish.tcl,$(@D)/finish.log)
	for corner in ss ff; do \
	    CORNER=$$corner $(call run_stage,flow/adapt_top/report.tcl,$(@D)/report_$$corner.log) || exit 1; \
	done

$(TOP_LAYOUT)/final.def $(TOP_LAYOUT)/final.v $(TOP_LAYOUT)/final.spef: $(TOP_LAYOUT)/final.odb
	@:

# GDS of the top with the platform's cells and the routed lane's own GDS. The
# register-file macros have no layout, so their cells stay empty.
$(TOP_LAYOUT)/final.gds: $(TOP_LAYOUT)/final.def $(LANE_LAYOUT)/final.gds flow/common/gds_merge.py
	$(GDS_MERGE) -rd design=adapt_top -rd def_file=$< \
	    -rd 'lef_files=$(LAYOUT_LEFS) $(abspath $(LANE_VIEWS)/adapt_lane.lef)' \
	    -rd block=adapt_lane -rd block_gds=$(LANE_LAYOUT)/final.gds -rd out_file=$@ \
	    > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }

# Picture of the routed top, the lanes grey and the top's cells coloured by
# unit: statistics, AXI slave and registers, table access, schedules, BIST,
# clock and reset, the clock tree, port buffers and spare cells
TOP_PICTURE_GROUPS := ^u_lane_statistics ^u_axi_slave|^u_register_file ^u_table_access ^u_step_schedule \
    ^u_bist_controller|^u_tap_controller ^u_clock_reset ^clock_|^clkbuf ^input|^output ^spare_=ffffff

runs/top_route.png: $(TOP_LAYOUT)/final.def flow/common/layout_picture.py
	$(LAYOUT_PICTURE) -rd 'lef_files=$(LAYOUT_LEFS) $(abspath $(LANE_VIEWS)/adapt_lane.lef)' -rd def_file=$< -rd png_file=$@ \
	    -rd width=500 -rd 'groups=$(TOP_PICTURE_GROUPS)' > $(TOP_LAYOUT)/picture.log 2>&1 \
	    || { tail -20 $(TOP_LAYOUT)/picture.log; exit 1; }
