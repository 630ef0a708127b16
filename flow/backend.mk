# mctf back end

include tools/backend.mk

# Call make again on the same files, whether or not the top Makefile includes this one
BACKEND_FILES := -f Makefile $(if $(shell grep -s '^include flow/backend.mk' Makefile),,-f flow/backend.mk)
BACKEND_MAKE = $(MAKE) --no-print-directory $(BACKEND_FILES)

CHECKS := $(BUILD)/checks
FLOORPLAN_ODB := $(RESULTS)/2_floorplan.odb
SYNTH_ODB := $(RESULTS)/1_synth.odb
FINAL_ODB := $(RESULTS)/6_final.odb
FINAL_SPEF := $(RESULTS)/6_final.spef
FINAL_GDS := $(RESULTS)/6_final.gds
FINAL_NETLIST := $(RESULTS)/6_final.v
STAGE_TIMES := $(BUILD)/backend_times.txt
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt

# Liberty files of one corner (SS, TT or FF), the SRAM views last
corner_libs = $(foreach vt,RVT LVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
	AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
	SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)) \
	$(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Hooks and settings from the clock tree onward
BACKEND_VARS = SKIP_CTS_REPAIR_TIMING=1 \
	PRE_CTS_TCL=$(CURDIR)/flow/cts.tcl POST_CTS_TCL=$(CURDIR)/flow/cts_repair.tcl \
	PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/route.tcl POST_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/route_global.tcl \
	PRE_DETAIL_ROUTE_TCL=$(CURDIR)/flow/route.tcl POST_DETAIL_ROUTE_TCL=$(CURDIR)/flow/route_detail.tcl \
	PRE_FINAL_REPORT_TCL=$(CURDIR)/flow/finish_report.tcl \
	GLOBAL_ROUTE_ARGS="-congestion_iterations 100 -congestion_report_iter_step 10 -verbose" \
	MAX_REPAIR_ANTENNAS_ITER_GRT=5 MAX_REPAIR_ANTENNAS_ITER_DRT=5 \
	BACKEND_CTS_ARGS="$(BACKEND_CTS_ARGS)" MCTF_PNR_TCL=$(BACKEND_PNR_TCL)

# Time each stage into one file
timed = @echo "$(1) start $$(date -u +%T)" >> $(STAGE_TIMES); \
	start=$$(date +%s); $(2); status=$$?; \
	echo "$(1) took $$(( $$(date +%s) - start )) s, exit $$status" >> $(STAGE_TIMES); exit $$status

.PHONY: cts route finish gds views picture rules-report skew slvt util scan-shift xcheck scan-en-ring own-checks eco \
	rules-report-fault skew-fault slvt-fault util-fault scan-shift-fault xcheck-fault scan-en-ring-fault faults signoff \
	signoff-run

# Clock tree, SRAM clock pins and repair after the tree
cts:
	$(call timed,cts,$(FLOW) $(BACKEND_VARS) do-cts)

# Global route without overflow, detailed route, antennas and filler cells
route:
	$(call timed,global route,$(FLOW) $(BACKEND_VARS) do-5_1_grt)
	$(call timed,detailed route,$(FLOW) $(BACKEND_VARS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# Final database, DEF before extraction, netlist, SPEF and GDS
finish:
	$(call timed,finish,$(FLOW) $(BACKEND_VARS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)
	$(BACKEND_MAKE) gds

gds:
	$(call timed,gds,$(FLOW) $(BACKEND_VARS) do-gds)
	python3 flow/finish_pins.py $(FINAL_GDS) $(KLAYOUT_TECH)
	cp $(RESULTS)/6_final.def $(BUILD)/$(TOP)_final.def
	cp $(FINAL_GDS) $(BUILD)/$(TOP)_final.gds

# Hand-off views
# Each folder comes from one ECO round's final database, which sign-off judges,
# and from the GDS and DEF that sign-off reads. HANDOFF_BUILD can name another
# build folder to take them from. Each Liberty view is written in a session of
# its own, one mode at one corner, from constraints without the port driving
# cell. The kit's extraction rules hold one corner, so the three SPEF files are
# copies of one extraction.
HANDOFF_BUILD ?= $(BUILD)
HANDOFF_COMMIT = $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- || echo -dirty)
VIEW_CORNERS := SS TT FF

HANDOFF := $(BUILD)/handoff
HANDOFF_RESULTS = $(HANDOFF_BUILD)/flow/results/asap7/$(TOP)/eco
HANDOFF_DEF = $(HANDOFF_BUILD)/$(TOP)_final.def
HANDOFF_GDS = $(HANDOFF_BUILD)/$(TOP)_final.gds

views:
	$(BACKEND_MAKE) views-folder VIEWS_RESULTS=$(HANDOFF_RESULTS) VIEWS_DEF=$(HANDOFF_DEF) VIEWS_GDS=$(HANDOFF_GDS) \
		VIEWS_OUT=$(HANDOFF) VIEWS_SHIFT=1

# Write one hand-off folder
# VIEWS_RESULTS names the results variant, VIEWS_DEF and VIEWS_GDS the final
# layout and VIEWS_OUT the folder. VIEWS_SHIFT=1 adds a Liberty view of the
# shift mode at every corner. The stripped constraints stay beside the folder
# for the timing model check.
VIEWS_SHIFT ?= 0
VIEWS_MODES = func$(if $(filter 1,$(VIEWS_SHIFT)), shift)
VIEWS_ODB = $(VIEWS_RESULTS)/6_final.odb
VIEWS_WORK = $(VIEWS_OUT)_work
view_log = > $(VIEWS_WORK)/$(1).log 2>&1 || (tail -20 $(VIEWS_WORK)/$(1).log; echo "views: FAIL in $(1)"; exit 1)

views-folder:
	@test -n "$(VIEWS_OUT)" -a -n "$(VIEWS_RESULTS)" || (echo "views: FAIL, give VIEWS_OUT and VIEWS_RESULTS"; exit 1)
	@for file in $(VIEWS_ODB) $(VIEWS_RESULTS)/6_final.v $(VIEWS_RESULTS)/6_final.spef $(VIEWS_DEF) $(VIEWS_GDS); do \
	  test -f $$file || { echo "views: FAIL, no $$file"; exit 1; }; \
	done
	@echo "views: $(VIEWS_MODES) views of $(VIEWS_ODB) into $(VIEWS_OUT)"
	rm -rf $(VIEWS_OUT) $(VIEWS_WORK)
	mkdir -p $(VIEWS_OUT)/sdc $(VIEWS_WORK)
	cp constraints/mctf_common.sdc constraints/mctf_func.sdc constraints/mctf_shift.sdc $(VIEWS_OUT)/sdc/
	sed '/set_driving_cell/d' constraints/mctf_common.sdc > $(VIEWS_WORK)/mctf_common.sdc
	cp constraints/mctf_func.sdc constraints/mctf_shift.sdc $(VIEWS_WORK)/
	cp $(VIEWS_GDS) $(VIEWS_OUT)/mctf.gds
	cp $(VIEWS_DEF) $(VIEWS_OUT)/mctf.def
	cp $(VIEWS_RESULTS)/6_final.v $(VIEWS_OUT)/mctf.v
	$(foreach corner,$(VIEW_CORNERS),cp $(VIEWS_RESULTS)/6_final.spef $(VIEWS_OUT)/mctf_$(corner).spef &&) true
	MCTF_VIEW=abstract MCTF_VIEWS=$(VIEWS_OUT) MCTF_ODB=$(VIEWS_ODB) $(PNR_RUN) flow/finish.tcl $(call view_log,abstract)
	$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEW_CORNERS),(MCTF_VIEW=timing MCTF_VIEWS=$(VIEWS_OUT) MCTF_ODB=$(VIEWS_ODB) \
		MCTF_CORNER=$(corner) MCTF_LIBS="$(call corner_libs,$(corner))" MCTF_VIEW_SDC=$(VIEWS_WORK)/mctf_$(mode).sdc \
		MCTF_SPEF=$(VIEWS_OUT)/mctf_$(corner).spef $(PNR_RUN) flow/finish.tcl $(call view_log,timing_$(mode)_$(corner))) &&)) true
	$(BACKEND_MAKE) -s FINAL_ODB=$(VIEWS_ODB) rules-report > $(VIEWS_OUT)/rules_report.txt 2>&1 \
		|| (tail -20 $(VIEWS_OUT)/rules_report.txt; echo "views: FAIL, rules report"; exit 1)
	@tail -1 $(VIEWS_OUT)/rules_report.txt
	python3 flow/handoff_manifest.py $(VIEWS_OUT) "$(HANDOFF_COMMIT)" $(realpath $(HANDOFF_BUILD)) $(realpath $(VIEWS_ODB)) $(VIEWS_MODES)
	@ls -l $(VIEWS_OUT) $(VIEWS_OUT)/sdc

.PHONY: views-folder

# Outline of the hand-off views against the die frozen at RTL freeze, in um
# with its origin at 0 0. To see it fail, run make outline-fault.
FROZEN_DIE := 461.70 135.00

outline:
	@echo "outline: $(HANDOFF)"
	python3 scripts/check_outline.py $(HANDOFF) $(FROZEN_DIE)

# Interface slack of each Liberty view against flat timing of the block
# Each mode of a folder is checked at every corner. The hand-off folder is
# checked in both modes, so a missing shift view fails the check. To see it
# fail, run make timing-model-fault and make timing-model-shift-fault.
TIMING_MODEL_CORNERS := SS TT FF
TIMING_MODEL_LIMIT_PS := 5
liberty_view = $(1)/mctf$(if $(filter-out func,$(2)),_$(2))_$(3).lib
handoff_modes = func$(if $(or $(wildcard $(1)/mctf_shift_*.lib),$(shell grep -s -l "shift at" $(1)/MANIFEST.txt)), shift)

# Run the check: Liberty folder, check folder, hand-off folder, modes
# The hand-off folder gives the netlist, SPEF and abstract, and the folder
# beside it the stripped constraints that the views were written from.
timing_model_check = ( mkdir -p $(2) && echo "timing model: $(strip $(4)) views in $(1)" && \
	for view in $(foreach mode,$(4),$(foreach corner,$(TIMING_MODEL_CORNERS),$(call liberty_view,$(1),$(mode),$(corner)))); do \
	  test -f $$view || { echo "timing model: FAIL, $$view is missing"; exit 1; }; \
	done && $(foreach mode,$(4),$(foreach corner,$(TIMING_MODEL_CORNERS), \
	MCTF_SIDE=flat MCTF_CORNER=$(corner) MCTF_LIBS="$(call corner_libs,$(corner))" MCTF_LEFS="$(FLOW_LEFS)" \
		MCTF_NETLIST=$(3)/mctf.v MCTF_SPEF=$(3)/mctf_$(corner).spef MCTF_SDC=$(3)_work/mctf_$(mode).sdc \
		MCTF_OUT=$(2)/flat_$(mode)_$(corner).tsv $(PNR_RUN) scripts/timing_model.tcl && \
	MCTF_SIDE=model MCTF_CORNER=$(corner) MCTF_MODEL=$(call liberty_view,$(1),$(mode),$(corner)) \
		MCTF_TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef MCTF_BLOCK_LEF=$(3)/mctf.lef MCTF_NETLIST=$(3)/mctf.v \
		MCTF_SDC=$(3)_work/mctf_$(mode).sdc MCTF_OUT=$(2)/model_$(mode)_$(corner).tsv $(PNR_RUN) scripts/timing_model.tcl &&)) \
	tclsh scripts/timing_model_compare.tcl $(2) $(TIMING_MODEL_LIMIT_PS) "$(strip $(4))" $(TIMING_MODEL_CORNERS) )

timing-model:
	@rm -rf $(CHECKS)/timing_model
	@$(call timing_model_check,$(HANDOFF),$(CHECKS)/timing_model,$(HANDOFF),func shift)

# Worst slack of each interface in the flat block, timed as signed off, for
# the margins table of the integration notes
# OpenROAD times it, because the port budgets that the router derives from the
# same constraints put the output margins about 47 ps below sign-off's, where
# OpenROAD lies within 6 ps of them.
INTERFACE_SLACK := $(CHECKS)/interface_slack

interface-slack:
	@rm -rf $(INTERFACE_SLACK) && mkdir -p $(INTERFACE_SLACK)
	$(foreach corner,SS FF,MCTF_SIDE=flat MCTF_TREE_BUILT=1 MCTF_CORNER=$(corner) MCTF_LIBS="$(call corner_libs,$(corner))" \
		MCTF_LEFS="$(FLOW_LEFS)" MCTF_NETLIST=$(HANDOFF)/mctf.v MCTF_SPEF=$(HANDOFF)/mctf_$(corner).spef \
		MCTF_SDC=$(CURDIR)/constraints/mctf_func.sdc MCTF_OUT=$(INTERFACE_SLACK)/$(corner).tsv \
		openroad -exit -no_init -no_splash -threads $(THREADS) scripts/timing_model.tcl > $(INTERFACE_SLACK)/$(corner).log 2>&1 \
		&& grep "timing model: flat" $(INTERFACE_SLACK)/$(corner).log &&) true

# Broken inputs of the view checks
# Each passes only when its check fails on the broken copy, and fails there on
# the view that was broken.
outline-fault:
	python3 tests/faults/outline_fault.py $(HANDOFF) $(FAULTS)/outline
	@$(call expect_failure,outline,python3 scripts/check_outline.py $(FAULTS)/outline $(FROZEN_DIE) \
		> $(FAULTS)/outline.log 2>&1)
	@cat $(FAULTS)/outline.log
	@grep -q "abstract LEF SIZE.*FAIL" $(FAULTS)/outline.log \
		|| (echo "outline fault: FAIL, the check missed the widened abstract"; exit 1)

timing-model-fault:
	@rm -rf $(FAULTS)/timing_model && mkdir -p $(FAULTS)/timing_model/views
	python3 tests/faults/timing_model_fault.py $(HANDOFF)/mctf_SS.lib $(FAULTS)/timing_model/views/mctf_SS.lib
	$(foreach corner,$(filter-out SS,$(TIMING_MODEL_CORNERS)),cp $(HANDOFF)/mctf_$(corner).lib $(FAULTS)/timing_model/views/ &&) true
	@$(call expect_failure,timing model,$(call timing_model_check,$(FAULTS)/timing_model/views,$(FAULTS)/timing_model,$(HANDOFF),func))
	@grep -qP "^func\tSS\tw_\*\toutput\tsetup\t.*\tFAIL" $(FAULTS)/timing_model/comparison.tsv \
		|| (echo "timing model fault: FAIL, the check missed the slower west output arc"; exit 1)

# Break the hand-off folder's shift views
# One copy has a slower west output arc in the SS shift view, and the check
# must fail on that row alone. The other lacks the TT shift view, and the
# check must stop before it times anything. The second copy is made ahead of
# the recipe, because make reads which views a folder holds when it expands it.
SHIFT_FAULTS = $(FAULTS)/timing_model_shift
MISSING_FAULTS = $(FAULTS)/timing_model_missing

timing-model-missing-views:
	@rm -rf $(MISSING_FAULTS) && mkdir -p $(MISSING_FAULTS)/views
	cp $(HANDOFF)/mctf_SS.lib $(HANDOFF)/mctf_TT.lib $(HANDOFF)/mctf_FF.lib \
		$(HANDOFF)/mctf_shift_SS.lib $(HANDOFF)/mctf_shift_FF.lib $(MISSING_FAULTS)/views/

missing_check = $(call timing_model_check,$(MISSING_FAULTS)/views,$(MISSING_FAULTS),$(HANDOFF),$(call handoff_modes,$(MISSING_FAULTS)/views))

timing-model-shift-fault: timing-model-missing-views
	@$(call expect_failure,timing model missing view,$(missing_check) > $(MISSING_FAULTS)/check.log 2>&1)
	@cat $(MISSING_FAULTS)/check.log
	@grep -q "FAIL, .*mctf_shift_TT.lib is missing" $(MISSING_FAULTS)/check.log \
		|| (echo "timing model shift fault: FAIL, the check missed the absent TT shift view"; exit 1)
	@rm -rf $(SHIFT_FAULTS) && mkdir -p $(SHIFT_FAULTS)/views
	python3 tests/faults/timing_model_fault.py $(HANDOFF)/mctf_shift_SS.lib $(SHIFT_FAULTS)/views/mctf_shift_SS.lib
	$(foreach mode,func shift,$(foreach corner,$(TIMING_MODEL_CORNERS),$(if $(filter shift_SS,$(mode)_$(corner)),, \
		cp $(call liberty_view,$(HANDOFF),$(mode),$(corner)) $(SHIFT_FAULTS)/views/ &&))) true
	@$(call expect_failure,timing model shift,$(call timing_model_check,$(SHIFT_FAULTS)/views,$(SHIFT_FAULTS),$(HANDOFF),func shift))
	@grep -qP "^shift\tSS\tw_\*\toutput\tsetup\t.*\tFAIL" $(SHIFT_FAULTS)/comparison.tsv \
		|| (echo "timing model shift fault: FAIL, the check missed the slower west output arc in shift"; exit 1)
	@test "$$(grep -c FAIL $(SHIFT_FAULTS)/comparison.tsv)" = 1 \
		|| (echo "timing model shift fault: FAIL, rows other than the broken one failed"; exit 1)

.PHONY: outline timing-model interface-slack \
	outline-fault timing-model-fault timing-model-missing-views timing-model-shift-fault

# Picture of the final layout for the README
# The open tools draw it, because the router draws no picture. PICTURE_DEF
# can point it at the final DEF of another build.
PICTURE_DEF ?= $(BUILD)/$(TOP)_final.def
PICTURE_SHAPES := $(BUILD)/picture_shapes.txt
PYTHON_EXE ?= python3
picture:
	test -s $(PICTURE_DEF)
	MCTF_LEFS="$(FLOW_LEFS)" MCTF_DEF=$(PICTURE_DEF) MCTF_ROOT=$(CURDIR) MCTF_SHAPES=$(PICTURE_SHAPES) \
		openroad -exit -no_init -no_splash -threads $(THREADS) flow/picture_shapes.tcl
	MCTF_SHAPES=$(PICTURE_SHAPES) MCTF_PICTURE=doc/layout.png $(PYTHON_EXE) flow/picture.py

# Manufacturability rules on the routed database
# To see it fail, run make rules-report-fault.
rules-report:
	MCTF_ODB=$(FINAL_ODB) MCTF_ROOT=$(CURDIR) $(PNR_RUN) scripts/rules_report.tcl

# Register and port register skew, at SS unless SKEW_CORNER names FF or TT
SKEW_CORNER ?= SS

skew:
	MCTF_ODB=$(FINAL_ODB) MCTF_SPEF=$(FINAL_SPEF) MCTF_LIBS="$(call corner_libs,$(SKEW_CORNER))" MCTF_SDC=$(CURDIR)/constraints/mctf_func.sdc \
		MCTF_SET_RC=$(PLATFORM_DIR)/setRC.tcl MCTF_ROOT=$(CURDIR) $(PNR_RUN) scripts/skew.tcl

# scan_en to the ring_clk registers and clock gates, timed on ring_clk in shift
# Sign-off times scan_en on clk and holds this branch at 1 (constraints, scan
# ports). To see it fail, run make scan-en-ring-fault.
scan_en_ring = MCTF_ODB=$(FINAL_ODB) MCTF_SPEF=$(FINAL_SPEF) MCTF_LIBS="$(call corner_libs,$(1))" MCTF_CORNER=$(1) \
	MCTF_SCAN_EN_CLOCK=ring_clk MCTF_SDC=$(CURDIR)/constraints/mctf_shift.sdc $(2) $(PNR_RUN) scripts/scan_en_ring.tcl

scan-en-ring:
	$(call scan_en_ring,SS)
	$(call scan_en_ring,FF)

# SLVT share of the cells
slvt:
	MCTF_ODB=$(FINAL_ODB) MCTF_SYNTH_ODB=$(SYNTH_ODB) $(PNR_RUN) scripts/slvt.tcl

# Utilization at the floorplan and in the final layout
util:
	MCTF_SYNTH_ODB=$(SYNTH_ODB) MCTF_FLOORPLAN_ODB=$(FLOORPLAN_ODB) MCTF_ODB=$(FINAL_ODB) $(PNR_RUN) scripts/util.tcl

# Scan shift through every chain of the final netlist
SIM_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v) \
	$(CURDIR)/sim/fakeram7_128x64.sv $(CURDIR)/sim/fakeram_256x64.sv

scan-shift:
	tclsh scripts/scan_shift.tcl $(FINAL_NETLIST) $(CHECKS)/scan_shift "$(NETLIST_SIM)" $(SIM_MODELS)

# Control outputs known after reset, in four states
xcheck:
	tclsh scripts/xcheck.tcl $(FINAL_NETLIST) $(CHECKS)/xcheck "$(NETLIST_SIM)" $(SIM_MODELS)

# The view checks of the folder that belongs to the database under check
OWN_VIEW_CHECKS ?= outline timing-model

own-checks: rules-report skew slvt util scan-shift xcheck scan-en-ring $(OWN_VIEW_CHECKS)

# Scripted ECO on the routed database
# The round works on a copy in the eco variant, whose final report and GDS the
# stock steps then write. ECO_EDITS may name a Tcl file of edits. Without one,
# the round repairs timing on the extracted wires.
ECO_RESULTS := $(FLOW_WORK)/results/asap7/$(TOP)/eco
ECO_REPORTS := $(FLOW_WORK)/reports/asap7/$(TOP)/eco
ECO_EDITS ?=
ECO_SETUP_MARGIN ?= 20
ECO_HOLD_MARGIN ?= 14
ECO_FILL_CELLS := $(foreach vt,R L SL,$(addsuffix $(vt),FILLERxp5_ASAP7_75t_ FILLER_ASAP7_75t_ DECAPx1_ASAP7_75t_ \
	DECAPx2_ASAP7_75t_ DECAPx4_ASAP7_75t_ DECAPx6_ASAP7_75t_ DECAPx10_ASAP7_75t_))

eco:
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	$(call timed,eco,MCTF_ODB=$(FINAL_ODB) MCTF_SPEF=$(FINAL_SPEF) MCTF_SLOW_LIBS="$(call corner_libs,SS)" \
		MCTF_FAST_LIBS="$(call corner_libs,FF)" MCTF_SDC=$(CURDIR)/constraints/mctf_func.sdc \
		MCTF_SET_RC=$(PLATFORM_DIR)/setRC.tcl MCTF_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
		MCTF_ROOT=$(CURDIR) MCTF_PNR_TCL=$(BACKEND_PNR_TCL) \
		MCTF_ECO_EDITS=$(ECO_EDITS) MCTF_SETUP_MARGIN=$(ECO_SETUP_MARGIN) MCTF_HOLD_MARGIN=$(ECO_HOLD_MARGIN) MCTF_FILL_CELLS="$(ECO_FILL_CELLS)" \
		MCTF_ECO_ODB=$(ECO_RESULTS)/6_1_fill.odb MCTF_ECO_REPORTS=$(ECO_REPORTS) $(PNR_RUN) flow/eco.tcl)
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(FLOW) $(BACKEND_VARS) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds
	python3 flow/finish_pins.py $(ECO_RESULTS)/6_final.gds $(KLAYOUT_TECH)
	cp $(ECO_RESULTS)/6_final.def $(BUILD)/$(TOP)_final.def
	cp $(ECO_RESULTS)/6_final.gds $(BUILD)/$(TOP)_final.gds

# Broken inputs, one for each own check
# Each target breaks a copy of a good input with a script under tests/faults
# and passes only when the check then fails.
FAULTS := $(CHECKS)/faults
expect_failure = if $(2); then echo "$(1) fault: FAIL, the check passed a broken input"; exit 1; \
	else echo "$(1) fault: the check failed on the broken input, as it must"; fi

rules-report-fault:
	@mkdir -p $(FAULTS)
	python3 tests/faults/rules_report_fault.py $(RESULTS)/6_final.def $(FAULTS)/rules.def \
		$(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
	@$(call expect_failure,rules report,MCTF_DEF=$(FAULTS)/rules.def MCTF_LEFS="$(FLOW_LEFS)" MCTF_ROOT=$(CURDIR) \
		$(PNR_RUN) scripts/rules_report.tcl)

skew-fault:
	@mkdir -p $(FAULTS)
	MCTF_ODB=$(FINAL_ODB) MCTF_BAD_ODB=$(FAULTS)/skew.odb MCTF_LIBS="$(call corner_libs,SS)" MCTF_ROOT=$(CURDIR) \
		$(PNR_RUN) tests/faults/skew_fault.tcl
	@$(call expect_failure,skew,MCTF_ODB=$(FAULTS)/skew.odb MCTF_SPEF= MCTF_LIBS="$(call corner_libs,SS)" \
		MCTF_SDC=$(CURDIR)/constraints/mctf_func.sdc MCTF_SET_RC=$(PLATFORM_DIR)/setRC.tcl MCTF_ROOT=$(CURDIR) \
		$(PNR_RUN) scripts/skew.tcl)

slvt-fault:
	@mkdir -p $(FAULTS)
	MCTF_ODB=$(FINAL_ODB) MCTF_BAD_ODB=$(FAULTS)/slvt.odb $(PNR_RUN) tests/faults/slvt_fault.tcl
	@$(call expect_failure,slvt,MCTF_ODB=$(FAULTS)/slvt.odb $(PNR_RUN) scripts/slvt.tcl)

util-fault:
	@mkdir -p $(FAULTS)
	MCTF_SYNTH_ODB=$(SYNTH_ODB) MCTF_BAD_ODB=$(FAULTS)/util_synth.odb $(PNR_RUN) tests/faults/util_fault.tcl
	@$(call expect_failure,util,MCTF_SYNTH_ODB=$(FAULTS)/util_synth.odb MCTF_FLOORPLAN_ODB=$(FLOORPLAN_ODB) \
		$(PNR_RUN) scripts/util.tcl)

scan-shift-fault:
	@mkdir -p $(FAULTS)
	tclsh tests/faults/scan_shift_fault.tcl $(FINAL_NETLIST) $(FAULTS)/scan_shift.v
	@$(call expect_failure,scan shift,tclsh scripts/scan_shift.tcl $(FAULTS)/scan_shift.v $(FAULTS)/scan_shift \
		"$(NETLIST_SIM)" $(SIM_MODELS))

xcheck-fault:
	@mkdir -p $(FAULTS)
	tclsh tests/faults/xcheck_fault.tcl $(FINAL_NETLIST) $(FAULTS)/xcheck.v
	@$(call expect_failure,xcheck,tclsh scripts/xcheck.tcl $(FAULTS)/xcheck.v $(FAULTS)/xcheck \
		"$(NETLIST_SIM)" $(SIM_MODELS))

# A margin of 10 ns can never be met, so the check must fail on it.
scan-en-ring-fault:
	@$(call expect_failure,scan en ring,$(call scan_en_ring,SS,MCTF_MIN_SLACK_PS=10000))

faults: rules-report-fault skew-fault slvt-fault util-fault scan-shift-fault xcheck-fault outline-fault timing-model-fault \
	timing-model-shift-fault scan-en-ring-fault

# Whole sign-off from a clean checkout
# At about 165,000 routed instances a run with all cores runs out of the
# machine's 48 GB, so the job count is held low. Two jobs peaked at 23.5 GiB,
# so three are used. The peak memory and duration of each run go to
# signoff_time.txt.
# The views and the own checks read the ECO round's database, as sign-off does.
# The run compares its main figures with runs/signoff.csv. After a change that
# moves them, give SIGNOFF_FLAGS=--record and commit the file.
SIGNOFF_JOBS ?= 3
SIGNOFF_MIN_GB ?= 40
SIGNOFF_FLAGS ?=
SIGNOFF_TIME := $(BUILD)/signoff_time.txt
ECO_FINAL = FINAL_ODB=$(ECO_RESULTS)/6_final.odb FINAL_SPEF=$(ECO_RESULTS)/6_final.spef \
	FINAL_NETLIST=$(ECO_RESULTS)/6_final.v FINAL_GDS=$(ECO_RESULTS)/6_final.gds

signoff:
	$(BACKEND_MAKE) synth floorplan place
	$(BACKEND_MAKE) cts route finish eco
	$(BACKEND_MAKE) views
	$(BACKEND_MAKE) signoff-run

# Check memory and that no other whole run is active
# It runs in a shell of its own, whose command line does not name the run.
signoff_guard = available=$$(free -g | awk '/^Mem:/ {print $$7}'); echo "signoff: $$available GB available"; \
	if [ "$$available" -lt $(SIGNOFF_MIN_GB) ]; then echo "signoff: FAIL, $(SIGNOFF_MIN_GB) GB are needed"; exit 1; fi; \
	if pgrep -af "[s]ignoff run"; then echo "signoff: FAIL, another sign-off run is active"; exit 1; fi

# One whole run of a configuration, then the own checks on its database
# Usage: $(call whole_run,CONFIG,TIME_FILE,OWN_CHECK_VARIABLES)
whole_run = status=0; python3 scripts/peak_memory.py $(2) -- \
		signoff run $(1) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(BACKEND_MAKE) -k $(3) own-checks || status=1; \
	echo "signoff: own checks and sign-off of $(1) done, exit $$status"; exit $$status

signoff-run:
	@$(signoff_guard)
	@$(call whole_run,signoff/$(TOP).toml,$(SIGNOFF_TIME),$(ECO_FINAL))
