# Luma-only filtering as a change on the release 1.0 layout

# The patch applies to a copy of the sources under the build folder, which is
# synthesized with the block's own script. The layout change starts from the
# final database and SPEF of the release's own timing round and writes its
# results to a flow variant of its own, so the release's database, views and
# sign-off stay as they are.
ECO1 := eco1
ECO1_PATCH := eco/luma_only.patch
ECO1_EDITS := $(CURDIR)/eco/luma_only.tcl
ECO1_DIR := $(BUILD)/$(ECO1)
ECO1_SRC := $(ECO1_DIR)/src
ECO1_SRC_ROOT := build/$(ECO1)/src
ECO1_SYNTH := $(ECO1_DIR)/synth
ECO1_NETLIST := $(ECO1_SYNTH)/$(TOP).v
ECO1_RESULTS := $(FLOW_WORK)/results/asap7/$(TOP)/$(ECO1)
ECO1_REPORTS := $(FLOW_WORK)/reports/asap7/$(TOP)/$(ECO1)
ECO1_RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO1_SRC)/design.json'))['files']))")
ECO1_HOLD_MARGIN ?= 14
ECO1_SETUP_MARGIN ?= 20
ECO1_FINAL = FINAL_ODB=$(ECO1_RESULTS)/6_final.odb FINAL_SPEF=$(ECO1_RESULTS)/6_final.spef \
	FINAL_NETLIST=$(ECO1_RESULTS)/6_final.v FINAL_GDS=$(ECO1_RESULTS)/6_final.gds CHECKS=$(ECO1_DIR)/checks

.PHONY: eco1-src eco1-synth eco1 eco1-equiv eco1-own-checks signoff-run-eco1

# Copy the sources and apply the patch
# The copy's file lists and case folder are then pointed at the copy, because
# sign-off and the testbench read them from the project's root.
eco1-src:
	rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	cp -r design.json rtl tb model tests $(ECO1_SRC)/
	patch -p1 -s -d $(ECO1_SRC) < $(ECO1_PATCH)
	python3 eco/relocate.py $(ECO1_SRC) $(ECO1_SRC_ROOT)
	@echo "eco1-src: $(ECO1_PATCH) applied to $(ECO1_SRC_ROOT)"

# Synthesize the patched copy with the block's script
eco1-synth: SYNTH_DIR = $(ECO1_SYNTH)
eco1-synth: RTL_FILES = $(ECO1_RTL_FILES)
eco1-synth:
	@test -f $(ECO1_SRC)/design.json || (echo "eco1-synth: run make eco1-src first"; exit 1)
	@mkdir -p $(ECO1_SYNTH)
	$(SYNTH_CMD) > $(ECO1_SYNTH)/synth.log 2>&1 || (tail -30 $(ECO1_SYNTH)/synth.log; exit 1)
	@grep -E "$(SYNTH_SUMMARY)" $(ECO1_SYNTH)/synth.log || true
	tclsh scripts/unit_cells.tcl $(ECO1_NETLIST) $(ECO1_SYNTH)/unit_cells.txt

# Apply the change to the routed database of release 1.0
eco1:
	@test -f $(ECO_RESULTS)/6_final.odb || (echo "eco1: FAIL, no release database $(ECO_RESULTS)/6_final.odb"; exit 1)
	@rm -rf $(ECO1_RESULTS) $(ECO1_REPORTS) && mkdir -p $(ECO1_RESULTS) $(ECO1_REPORTS)
	$(call timed,eco1,MCTF_ODB=$(ECO_RESULTS)/6_final.odb MCTF_SPEF=$(ECO_RESULTS)/6_final.spef \
		MCTF_SLOW_LIBS="$(call corner_libs,SS)" MCTF_FAST_LIBS="$(call corner_libs,FF)" \
		MCTF_SDC=$(CURDIR)/constraints/mctf_func.sdc MCTF_SET_RC=$(PLATFORM_DIR)/setRC.tcl \
		MCTF_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules MCTF_ROOT=$(CURDIR) MCTF_PNR_TCL=$(BACKEND_PNR_TCL) \
		MCTF_ECO_EDITS=$(ECO1_EDITS) MCTF_SETUP_MARGIN=$(ECO1_SETUP_MARGIN) MCTF_HOLD_MARGIN=$(ECO1_HOLD_MARGIN) \
		MCTF_FILL_CELLS="$(ECO_FILL_CELLS)" MCTF_ECO_ODB=$(ECO1_RESULTS)/6_1_fill.odb MCTF_ECO_REPORTS=$(ECO1_REPORTS) \
		$(PNR_RUN) flow/eco_change.tcl > $(ECO1_REPORTS)/eco_change.log 2>&1 \
		|| (tail -30 $(ECO1_REPORTS)/eco_change.log; exit 1))
	@grep "^eco change:" $(ECO1_REPORTS)/eco_change.log
	cp $(ECO_RESULTS)/5_route.sdc $(ECO1_RESULTS)/5_route.sdc
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO1_RESULTS)/6_1_fill.sdc
	$(FLOW) $(BACKEND_VARS) FLOW_VARIANT=$(ECO1) do-6_final.sdc do-6_report do-gds
	python3 flow/finish_pins.py $(ECO1_RESULTS)/6_final.gds $(KLAYOUT_TECH)
	cp $(ECO1_RESULTS)/6_final.def $(BUILD)/$(TOP)_$(ECO1)_final.def
	cp $(ECO1_RESULTS)/6_final.gds $(BUILD)/$(TOP)_$(ECO1)_final.gds

# Prove the final netlist of the change equal to the patched RTL
eco1-equiv: EQ_DIR = $(realpath $(BUILD))/$(ECO1)/equiv
eco1-equiv: RTL_FILES = $(ECO1_RTL_FILES)
eco1-equiv:
	@rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	MCTF_ODB=$(ECO1_RESULTS)/6_final.odb MCTF_NETLIST_OUT=$(EQ_DIR)/in/net.v $(PNR_RUN) flow/write_netlist.tcl
	$(EQ_REF_CMD)
	THREADS=$(THREADS) tclsh tools/eq_job.tcl $(EQ_DIR) $(TOP) $(ECO1_SYNTH)/stages $(EQ_LIBS)
	$(EQ_CMD)

# Own checks on the changed database, and its whole sign-off run
ECO1_OWN = $(ECO1_FINAL) OWN_VIEW_CHECKS="outline-eco1 timing-model-eco1"

eco1-own-checks:
	$(BACKEND_MAKE) -k $(ECO1_OWN) own-checks

signoff-run-eco1:
	@$(signoff_guard)
	@$(call whole_run,signoff/mctf_$(ECO1).toml,$(ECO1_DIR)/signoff_time.txt,$(ECO1_OWN))
