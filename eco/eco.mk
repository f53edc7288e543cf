# Functional ECOs on a released layout. The released sources stay as they
# are, and a change comes as patches in eco/ (NN-name.patch), applied in name
# order to a copy of the sources in build/eco/src, whose vectors the patched
# model then writes again. The change also brings eco/change.mk, which sets
# ECO_REGISTERS (the registers whose fan-in cones it replaces) and
# ECO_NEW_CASES (vectors of its own runs, committed as the patched model
# writes them), and signoff/adapt_lane_eco_change.toml with the sign-off's
# exceptions and goals for that change. With no patches the ECO targets stop.

ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl tb model sim tests/cases
ECO_COPIED_FILES := $(shell find $(ECO_COPIED) -type f | sort)
ECO_NEW_CASES :=
ECO_REGISTERS :=
-include eco/change.mk

# Vectors of the testbench
# The released testbench reads its vectors from the patched copy's folder
# unless a run names +cases=, and sign-off's virus run, which the limits name,
# can't. With no change in eco/ that folder is a link to tests/cases.
BENCH_VECTORS := $(ECO_SRC)/tests/cases

.PHONY: eco-src bench-vectors

bench-vectors:
ifeq ($(ECO_PATCHES),)
	rm -rf $(BENCH_VECTORS)
	mkdir -p $(dir $(BENCH_VECTORS))
	ln -s $(abspath tests/cases) $(BENCH_VECTORS)
else
	$(MAKE) eco-src
endif

eco-src: $(ECO_SRC)/applied

$(ECO_SRC)/inputs.sha: FORCE
	$(call stamp,$(ECO_PATCHES) $(ECO_COPIED_FILES) eco/eco.mk,)

$(ECO_SRC)/applied: $(ECO_SRC)/inputs.sha
	$(if $(ECO_PATCHES),,@echo "no change in eco/: no patch to apply"; exit 1)
	rm -rf $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new/tests
	cp -r rtl tb model sim $(ECO_SRC).new/
	cp -r tests/cases $(ECO_SRC).new/tests/
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC).new -p1 --no-backup-if-mismatch --forward < $$patch || exit 1; \
	done
	cd $(ECO_SRC).new && python3 model/make_cases.py --out tests/cases > make_cases.log
	for case in $(ECO_NEW_CASES); do \
	    cmp -s tests/cases/$$case $(ECO_SRC).new/tests/cases/$$case \
	        || { echo "tests/cases/$$case is not what the patched model writes"; exit 1; }; \
	done
	mv $(ECO_SRC)/inputs.sha $(ECO_SRC).new/inputs.sha
	rm -rf $(ECO_SRC)
	mv $(ECO_SRC).new $(ECO_SRC)
	touch $@

# Bench, coverage and mutants of the patched sources through sign-off, at the lane
.PHONY: bench-eco

bench-eco: $(ECO_SRC)/applied $(MACRO_VIEW)
	$(SIGNOFF) signoff/adapt_lane_eco.toml --only $(BENCH_CHECKS) --out build/signoff-bench/adapt_lane_eco

# Synthesis of the patched lane, with the frozen script and constraints
ECO_LANE_DESIGN := designs/adapt_lane_eco.json
ECO_LANE_SOURCES = $(call design_words,$(ECO_LANE_DESIGN))
ECO_SYNTH := $(ECO)/synth
ECO_LANE_NETLIST := $(ECO_SYNTH)/adapt_lane/adapt_lane.v

.PHONY: eco-synth

eco-synth: $(ECO_LANE_NETLIST)

$(ECO_SYNTH)/adapt_lane/inputs.sha: FORCE $(ECO_SRC)/applied
	$(call stamp,$(call source_files,$(ECO_LANE_SOURCES)) $(LANE_SDC_FILES) $(SYNTH_SCRIPTS),$(SYNTHESIZE))

$(ECO_LANE_NETLIST): $(ECO_SYNTH)/adapt_lane/inputs.sha
	printf '%s\n' $(ECO_LANE_SOURCES) > $(@D)/files.txt
	rm -rf $(@D)/stages
	$(SYNTHESIZE) top=adapt_lane out=$(@D) files=$(@D)/files.txt sdc=$(LANE_SYNTH_SDC) > $(@D)/synth.log 2>&1 \
	    || { tail -30 $(@D)/synth.log; exit 1; }
	cat $(@D)/results.txt $(@D)/threshold.txt

# Lane ECO on the release's routed lane
# eco_cone.py copies the new netlist's cones of ECO_REGISTERS into the routed
# lane, and stops when any other register of the new netlist differs from the
# release's under random values.
ECO_LAYOUT := build/eco/layout
ECO_LANE := $(ECO_LAYOUT)/adapt_lane
ECO_REGISTERS := u_error.level* u_error.s1_neg*
ECO_LIBERTY = $(filter-out %FAKE.lib %SRAM_SS_nldm_211120.lib.gz %SRAM_SS_nldm_220122.lib.gz, \
    $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*)) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

.PHONY: eco-lane eco-views

eco-lane: $(ECO_LANE)/final.gds
eco-views: $(ECO_LANE)/views/adapt_lane.lef

$(ECO_LANE)/patch.sha: FORCE
	$(call stamp,flow/adapt_lane/eco_cone.py,$(ECO_REGISTERS))

$(ECO_LANE)/patch.txt: $(ECO_LANE)/patch.sha $(LANE_NETLIST) $(ECO_LANE_NETLIST)
	$(if $(ECO_REGISTERS),,@echo "eco/change.mk sets no ECO_REGISTERS"; exit 1)
	python3 flow/adapt_lane/eco_cone.py $(LANE_NETLIST) $(ECO_LANE_NETLIST) --liberty $(ECO_LIBERTY) \
	    --registers $(foreach pattern,$(ECO_REGISTERS),'$(pattern)') --patch $@.new > $(@D)/patch.log 2>&1 || { tail -5 $(@D)/patch.log; exit 1; }
	mv $@.new $@
	head -3 $(@D)/patch.log

$(ECO_LANE)/eco.sha: FORCE
	$(call stamp,$(LANE_FLOW) flow/adapt_lane/eco.tcl flow/common/fill.tcl,$(LAYOUT))

$(ECO_LANE)/route.odb: $(ECO_LANE)/eco.sha $(ECO_LANE)/patch.txt $(LANE_LAYOUT)/final.odb $(ECO)/release_lane.checked
	ECO_OUT=$(@D) ECO_PATCH=$(@D)/patch.txt $(call run_stage,flow/adapt_lane/eco.tcl,$(@D)/eco.log)

$(ECO_LANE)/final.sha: FORCE
	$(call stamp,$(LANE_FLOW) flow/adapt_lane/finish.tcl flow/adapt_lane/report.tcl,$(LAYOUT))

$(ECO_LANE)/final.odb: $(ECO_LANE)/final.sha $(ECO_LANE)/route.odb
	LAYOUT_OUT=$(@D) $(call run_stage,flow/adapt_lane/finish.tcl,$(@D)/finish.log)
	for corner in ss ff; do \
	    CORNER=$$corner LAYOUT_OUT=$(@D) $(call run_stage,flow/adapt_lane/report.tcl,$(@D)/report_$$corner.log) || exit 1; \
	done

$(ECO_LANE)/final.def $(ECO_LANE)/final.v $(ECO_LANE)/final.spef: $(ECO_LANE)/final.odb
	@:

$(ECO_LANE)/final.gds: $(ECO_LANE)/final.def flow/common/gds_merge.py
	$(GDS_MERGE) -rd design=adapt_lane -rd def_file=$< -rd 'lef_files=$(LAYOUT_LEFS)' -rd out_file=$@ \
	    > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }

$(ECO_LANE)/views/views.sha: FORCE
	$(call stamp,$(LANE_FLOW) flow/adapt_lane/views.tcl constraints/adapt_lane/views.sdc,$(LAYOUT))

$(ECO_LANE)/views/adapt_lane.lef: $(ECO_LANE)/views/views.sha $(ECO_LANE)/final.odb
	for corner in ss ff tt; do \
	    CORNER=$$corner LAYOUT_OUT=$(ECO_LANE) $(call run_stage,flow/adapt_lane/views.tcl,$(@D)/views_$$corner.log); \
	done

$(ECO_LANE)/views/adapt_lane_ss.lib $(ECO_LANE)/views/adapt_lane_ff.lib $(ECO_LANE)/views/adapt_lane_tt.lib: \
    $(ECO_LANE)/views/adapt_lane.lef
	@:

# Frozen-layout exceptions
# The names of the removed gates are committed in the change's sign-off
# file, so that the lane's ECO configuration states them. The ECO stops when
# the committed list is not the one that its stage wrote; make eco-except
# writes it again.
ECO_EXCEPT := signoff/adapt_lane_eco_removed.toml

.PHONY: eco-except

$(ECO_LANE)/except.toml: $(ECO_LANE)/route.odb flow/adapt_lane/eco_except.py
	python3 flow/adapt_lane/eco_except.py $(ECO_LANE)/reports/eco_removed.rpt $@

eco-except: $(ECO_LANE)/except.toml
	cp $< $(ECO_EXCEPT)

$(ECO_LANE)/except.checked: $(ECO_LANE)/except.toml $(ECO_EXCEPT)
	cmp -s $< $(ECO_EXCEPT) || { echo "$(ECO_EXCEPT) is not the ECO's list of removed gates; run make eco-except"; exit 1; }
	touch $@

# The released layouts, rebuilt
# The lane's ECO starts from the released routed lane, and the top's ECO
# sign-off reads the released top layout. make rebuilds both from the
# released scripts, and both DEFs must be the release's, byte for byte.
RELEASE_LAYOUTS := runs/release_1_4_layouts.sha256

$(ECO)/release_lane.checked: $(LANE_LAYOUT)/final.def $(RELEASE_LAYOUTS) scripts/checks/layout_hashes.py
	python3 scripts/checks/layout_hashes.py $(RELEASE_LAYOUTS) --only adapt_lane
	touch $@

$(ECO)/release_top.checked: $(TOP_LAYOUT)/final.def $(RELEASE_LAYOUTS) scripts/checks/layout_hashes.py
	python3 scripts/checks/layout_hashes.py $(RELEASE_LAYOUTS) --only adapt_top
	touch $@

# The ECO's layout folder
# The lane's folder holds the ECO's own files and the release's placement
# log, which records the scan chains. The top's holds the release's files and
# its GDS merged with the ECO's lane.
ECO_TOP := $(ECO_LAYOUT)/adapt_top
# The placement logs have no rule of their own, and come with the placed databases.
ECO_TOP_LINKED := final.odb final.def final.v final.spef place.log place.def place.v

$(ECO_LANE)/place.log: $(LANE_LAYOUT)/place.odb
	ln -sfn ../../../layout/adapt_lane/place.log $@

$(ECO_TOP)/linked: $(ECO)/release_top.checked \
    $(addprefix $(TOP_LAYOUT)/,$(filter-out place.log,$(ECO_TOP_LINKED)))
	mkdir -p $(@D)
	for file in $(ECO_TOP_LINKED); do ln -sfn ../../../layout/adapt_top/$$file $(@D)/$$file; done
	touch $@

$(addprefix $(ECO_TOP)/,$(ECO_TOP_LINKED)): $(ECO_TOP)/linked
	@:

$(ECO_TOP)/final.gds: $(TOP_LAYOUT)/final.def $(ECO_LANE)/final.gds $(ECO_LANE)/views/adapt_lane.lef flow/common/gds_merge.py
	mkdir -p $(@D)
	$(GDS_MERGE) -rd design=adapt_top -rd def_file=$< \
	    -rd 'lef_files=$(LAYOUT_LEFS) $(abspath $(ECO_LANE)/views/adapt_lane.lef)' \
	    -rd block=adapt_lane -rd block_gds=$(ECO_LANE)/final.gds -rd out_file=$@ \
	    > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }

.PHONY: eco-layout

eco-layout: $(ECO_LANE)/final.gds $(ECO_LANE)/views/adapt_lane.lef $(ECO_LANE)/place.log $(ECO_LANE)/except.checked \
    $(ECO_TOP)/linked $(ECO_TOP)/final.gds

# Picture of the ECO's lane: the new cells, the spares, the sample register,
# the error unit, the clock tree and the hold buffers
ECO_PICTURE_GROUPS := ^eco_ ^spare_=ffffff ^u_sample ^u_error ^clkbuf ^hold

runs/lane_eco_route.png: $(ECO_LANE)/final.def flow/common/layout_picture.py
	$(LAYOUT_PICTURE) -rd def_file=$< -rd png_file=$@ -rd width=1200 -rd 'groups=$(ECO_PICTURE_GROUPS)' \
	    > $(ECO_LANE)/picture.log 2>&1 || { tail -20 $(ECO_LANE)/picture.log; exit 1; }
