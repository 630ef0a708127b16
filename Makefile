# mctf build

TOP := mctf
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
BUILD := $(CURDIR)/build
RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# Outline frozen at RTL freeze: rows of 0.27 um and sites of 0.054 um, a core
# of 457.380 x 130.680 um inside a die of 461.700 x 135.000 um
FROZEN_CORE := 484 8470

SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/fakeram7_128x64.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef

FLOW_WORK := $(BUILD)/flow
RESULTS := $(FLOW_WORK)/results/asap7/$(TOP)/base
REPORTS := $(FLOW_WORK)/reports/asap7/$(TOP)/base
PLACED_DEF := $(BUILD)/$(TOP)_placed.def
FLOOR_CHECK_ARGS ?=
FLOW_ARGS ?=
SDC ?= $(CURDIR)/constraints/mctf_func.sdc
FLOW_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram7_128x64.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef

EQ_DIR := $(realpath $(BUILD))/equiv
EQ_LIBS = $(foreach vt,R L SL,$(foreach group,SEQ INVBUF SIMPLE AO OA,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_2*.lib*))) \
	$(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
EQ_REMOVED_PORTS = scan_out

include tools/tools.mk

# The platform sets DONT_USE_CELLS itself, so the list goes on the command line.
# DFFHQx4 has no scan twin, and SDFH must stay free for the swapped flops.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*

FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=base NUM_CORES=$(THREADS) MCTF_ROOT=$(CURDIR) MCTF_BUILD=$(BUILD) \
	SYNTH_NETLIST_FILES=$(NETLIST) MCTF_SDC=$(SDC) DONT_USE_CELLS="$(DONT_USE)" $(PNR_FLOW_VARS) $(FLOW_ARGS) \
	-o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

.PHONY: synth floorplan place check-place placed-paths unit-regions equiv early clean

# Synthesize, count cells by unit and size the core
synth:
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH_CMD) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -30 $(SYNTH_DIR)/synth.log; exit 1)
	@grep -E "$(SYNTH_SUMMARY)" $(SYNTH_DIR)/synth.log || true
	tclsh scripts/unit_cells.tcl $(NETLIST) $(SYNTH_DIR)/unit_cells.txt $(SYNTH_LEFS)
	MCTF_FROZEN_CORE="$(FROZEN_CORE)" tclsh scripts/size_core.tcl $(NETLIST) $(BUILD)/floorplan.mk $(SYNTH_LEFS)

# Floorplan, pins, macros, taps, grid, scan swap and rules
floorplan:
	@test -f $(BUILD)/floorplan.mk || (echo "run make synth first"; exit 1)
	@mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	echo 'source $(SDC)' > $(RESULTS)/1_2_yosys.sdc
	$(FLOW) do-1_synth
	$(FLOW) do-floorplan

# Global placement, scan stitching, repair and detailed placement
place:
	$(FLOW) do-place
	MCTF_ODB=$(RESULTS)/3_place.odb MCTF_DEF=$(PLACED_DEF) $(PNR_RUN) flow/write_def.tcl
	QT_QPA_PLATFORM=offscreen MCTF_LEFS="$(FLOW_LEFS)" MCTF_DEF=$(PLACED_DEF) MCTF_PICTURE=$(BUILD)/$(TOP)_placed.png \
		openroad -exit -no_init -no_splash flow/picture.tcl

# Check the placed design against the floorplan and scan targets
# To see it fail, pass a wrong setting, for example:
#   make check-place FLOOR_CHECK_ARGS="MCTF_MAX_UTIL=0.50"
check-place:
	env MCTF_ODB=$(RESULTS)/3_place.odb MCTF_REPORTS=$(REPORTS) $$(sed -n 's/^export \(MCTF_[A-Z_]*\) = \(.*\)/\1=\2/p' $(BUILD)/floorplan.mk) \
		$(FLOOR_CHECK_ARGS) $(PNR_RUN) scripts/check_floorplan.tcl

# Group the failing endpoints of the placed design by unit, at SS
placed-paths:
	MCTF_LIBS="$(call corner_libs,SS)" MCTF_ODB=$(RESULTS)/3_place.odb MCTF_SDC=$(SDC) \
		MCTF_SET_RC=$(PLATFORM_DIR)/setRC.tcl $(PNR_RUN) scripts/placed_paths.tcl

# Report where each unit's cells lie, in the placed or another database
REGIONS_ODB ?= $(RESULTS)/3_place.odb

unit-regions:
	MCTF_ODB=$(REGIONS_ODB) $(PNR_RUN) scripts/unit_regions.tcl

# Prove the placed netlist equal to the RTL
equiv:
	@rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	MCTF_ODB=$(RESULTS)/3_place.odb MCTF_NETLIST_OUT=$(EQ_DIR)/in/net.v $(PNR_RUN) flow/write_netlist.tcl
	$(EQ_REF_CMD)
	THREADS=$(THREADS) tclsh tools/eq_job.tcl $(EQ_DIR) $(TOP) $(SYNTH_DIR)/stages $(EQ_LIBS)
	$(EQ_CMD)

# Run the early sign-off on the placed DEF
early:
	signoff run signoff/$(TOP).toml -j $(THREADS) --early $(PLACED_DEF)

clean:
	rm -rf $(BUILD)/synth $(BUILD)/flow $(BUILD)/equiv $(BUILD)/floorplan.mk $(PLACED_DEF) $(BUILD)/$(TOP)_placed.png

# Clock tree, routing, views and the own sign-off scripts
include flow/backend.mk

# Cycle accounting of the bench runs
include tests/probe/probe.mk

# Continuous integration
# Functional sign-off checks, unit tests, the flow through placement with its
# own checks, equivalence and the early sign-off. A failing step passes only
# where tb/pending lists it.
CI_OUT := $(BUILD)/ci
CI_ONLY ?= lock,design,bench,coverage,mutants
LISTED := scripts/run_listed.sh

.PHONY: ci ci-left ci-right ci-function ci-unit ci-flow ci-faults reset-random vec-lead

# Run the functional checks and the flow side by side, since they share no
# files, with the threads split between them.
CI_FUNCTION_THREADS ?= 8

ci:
	@mkdir -p $(CI_OUT)
	$(MAKE) --no-print-directory -j 2 -Oline ci-left ci-right
	@echo "ci: all steps done"

ci-left:
	$(MAKE) --no-print-directory ci-function THREADS=$(CI_FUNCTION_THREADS)
	$(MAKE) --no-print-directory ci-unit THREADS=$(CI_FUNCTION_THREADS)
	$(MAKE) --no-print-directory reset-random THREADS=$(CI_FUNCTION_THREADS)

ci-right:
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory ci-faults

ci-function:
	signoff run signoff/$(TOP).toml --only $(CI_ONLY) -j $(THREADS) --out $(CI_OUT)/function

ci-unit:
	python3 -m pytest -p no:cacheprovider -q model
	bash tests/unit/run_bank_map.sh $(CI_OUT)/unit
	bash tests/unit/run_win_sched.sh $(CI_OUT)/unit
	bash tests/unit/run_refine.sh $(CI_OUT)/unit
	bash tests/unit/run_vstore.sh $(CI_OUT)/unit
	bash tests/unit/run_interp.sh $(CI_OUT)/unit
	bash tests/unit/run_rate.sh $(CI_OUT)/unit
	bash tests/unit/run_fill.sh $(CI_OUT)/unit
	bash tests/unit/run_liveness.sh $(CI_OUT)/unit
	bash tests/unit/run_centre_clip.sh $(CI_OUT)/unit
	JOBS=$(THREADS) BUILD_DIR=$(CI_OUT)/unit/lanes bash tests/unit/run_lanes.sh
	$(LISTED) vec-lead $(MAKE) --no-print-directory vec-lead VEC_LEAD_OUT=$(CI_OUT)/unit/vec_lead

ci-flow:
	$(MAKE) --no-print-directory synth floorplan place
	$(LISTED) check-place $(MAKE) --no-print-directory check-place
	EQ_BUDGET_S=600 $(LISTED) equiv $(MAKE) --no-print-directory equiv
	$(MAKE) --no-print-directory early

# Show that the own checks fail on bad inputs
ci-faults:
	! bash tests/unit/run_bank_map.sh $(CI_OUT)/unit_fault -DWRONG_BANK_MAP > $(CI_OUT)/bank_map_fault.log 2>&1
	@echo "ci: bank map test fails on a wrong mapping, as it must"
	! bash tests/unit/run_bank_map.sh $(CI_OUT)/unit_fault -DWRONG_RING_OFFSET > $(CI_OUT)/bank_map_offset_fault.log 2>&1
	grep -q "^FAIL turn from a strip" $(CI_OUT)/bank_map_offset_fault.log
	@echo "ci: bank map test fails on a ring offset one slot short, as it must"
	! bash tests/unit/run_win_sched.sh $(CI_OUT)/unit_fault -DDROP_PARKED_WORD > $(CI_OUT)/win_sched_fault.log 2>&1
	grep -q "of its words not written" $(CI_OUT)/win_sched_fault.log
	@echo "ci: scheduler test fails on a lost parked word, as it must"
	! bash tests/unit/run_win_sched.sh $(CI_OUT)/unit_fault -DFILL_ONE_COLUMN_EARLY > $(CI_OUT)/win_sched_early_fault.log 2>&1
	grep -q "Assertion failed.*of the next strip" $(CI_OUT)/win_sched_early_fault.log
	@echo "ci: scheduler check fires on a fill one column too far into the next strip, as it must"
	! bash tests/unit/run_refine.sh $(CI_OUT)/unit_fault -DTIE_FAULT > $(CI_OUT)/refine_tie_fault.log 2>&1
	grep -q "SAD [0-9]*, expected" $(CI_OUT)/refine_tie_fault.log
	@echo "ci: refinement test fails on a broken tie order, as it must"
	! bash tests/unit/run_refine.sh $(CI_OUT)/unit_fault -DHANDOVER_FAULT > $(CI_OUT)/refine_handover_fault.log 2>&1
	grep -q "SAD [0-9]*, expected" $(CI_OUT)/refine_handover_fault.log
	@echo "ci: refinement test fails on a broken handover, as it must"
	! bash tests/unit/run_refine.sh $(CI_OUT)/unit_fault -DSTREAM_TAP_FAULT > $(CI_OUT)/refine_stream_fault.log 2>&1
	grep -q "SAD [0-9]*, expected" $(CI_OUT)/refine_stream_fault.log
	@echo "ci: refinement test fails on a half-pel row tap that ignores gaps, as it must"
	! bash tests/unit/run_refine.sh $(CI_OUT)/unit_fault -DLEAD_FAULT > $(CI_OUT)/refine_lead_fault.log 2>&1
	grep -q "taken with n_bsrc at block" $(CI_OUT)/refine_lead_fault.log
	@echo "ci: refinement test fails on streams taken beyond the lead over n_bsrc, as it must"
	! bash tests/unit/run_vstore.sh $(CI_OUT)/unit_fault -DSAME_CYCLE_FAULT > $(CI_OUT)/vstore_same_fault.log 2>&1
	grep -q "set of block .*, expected" $(CI_OUT)/vstore_same_fault.log
	@echo "ci: vector store test fails on a request taken during a write, as it must"
	! bash tests/unit/run_vstore.sh $(CI_OUT)/unit_fault -DEARLY_FAULT > $(CI_OUT)/vstore_early_fault.log 2>&1
	grep -q "taken before block" $(CI_OUT)/vstore_early_fault.log
	@echo "ci: vector store test fails on a request taken before its neighbour, as it must"
	! bash tests/unit/run_vstore.sh $(CI_OUT)/unit_fault -DLATE_FAULT > $(CI_OUT)/vstore_late_fault.log 2>&1
	grep -q "waited more than one cycle" $(CI_OUT)/vstore_late_fault.log
	@echo "ci: vector store test fails on a request taken a cycle late, as it must"
	! bash tests/unit/run_vstore.sh $(CI_OUT)/unit_fault -DNO_READ_AHEAD > $(CI_OUT)/vstore_no_read_fault.log 2>&1
	grep -q "written but not offered" $(CI_OUT)/vstore_no_read_fault.log
	@echo "ci: vector store test fails when s_vec waits for the neighbour reads, as it must"
	! bash tests/unit/run_vstore.sh $(CI_OUT)/unit_fault -DNO_LEAD_LIMIT > $(CI_OUT)/vstore_lead_fault.log 2>&1
	grep -q "vectors ahead of s_out" $(CI_OUT)/vstore_lead_fault.log
	@echo "ci: vector store test fails on s_vec more than three ahead of s_out, as it must"
	! bash tests/unit/run_interp.sh $(CI_OUT)/unit_fault -DSWAP_SLOT_DATA > $(CI_OUT)/interp_fault.log 2>&1
	grep -q "prediction 0: got" $(CI_OUT)/interp_fault.log
	@echo "ci: interpolator test fails on own rows out of order, as it must"
	! bash tests/unit/run_fill.sh $(CI_OUT)/unit_fault --mutant fill_rf_limit > $(CI_OUT)/fill_rf_limit_fault.log 2>&1
	grep -q "taken beyond the limit of refinement" $(CI_OUT)/fill_rf_limit_fault.log
	@echo "ci: fill test fails with bit 4 of the refinement limit stuck at 1, as it must"
	! bash tests/unit/run_liveness.sh $(CI_OUT)/unit_fault --mutant rdseq_plan_oldest > $(CI_OUT)/rdseq_plan_oldest_fault.log 2>&1
	grep -q "next_col fell from" $(CI_OUT)/rdseq_plan_oldest_fault.log
	@echo "ci: liveness test fails with bit 3 of the registered oldest column stuck at 0, as it must"
	! bash tests/unit/run_liveness.sh $(CI_OUT)/unit_fault --mutant rdseq_plan_busy > $(CI_OUT)/rdseq_plan_busy_fault.log 2>&1
	grep -q "row_done while reads [01]* are presented" $(CI_OUT)/rdseq_plan_busy_fault.log
	@echo "ci: liveness test fails with the busy flag of the placed reads inverted, as it must"
	! $(MAKE) --no-print-directory check-place FLOOR_CHECK_ARGS="MCTF_MAX_UTIL=0.50" > $(CI_OUT)/check_place_fault.log 2>&1
	@echo "ci: placement check fails on a utilization limit below the start, as it must"
	! $(LISTED) unlisted-fault false > $(CI_OUT)/listed_fault.log 2>&1
	@echo "ci: an unlisted failing check fails the run, as it must"
	! $(MAKE) --no-print-directory reset-random POWER_UP_NS=0 RESET_SEEDS=1 RESET_RANDOM_OUT=$(CI_OUT)/reset_random_fault \
		> $(CI_OUT)/reset_random_fault.log 2>&1
	@echo "ci: a random-start run fails on an assertion report, as it must"

# Run the reset runs from random start states
# Sign-off runs the bench from zeros only.
RESET_RUNS := +test=core_reset +test=ring_reset +test=resets +test=park
RESET_SEEDS ?= 1 2 3 4
RESET_RANDOM_OUT ?= $(BUILD)/reset_random

reset-random:
	@for run in $(RESET_RUNS); do \
	  for seed in $(RESET_SEEDS); do \
	    $(RANDOM_START_RUN) $(RESET_RANDOM_OUT) $$seed $$run || exit 1; \
	  done; \
	done
	@echo "reset-random: $(words $(RESET_RUNS)) runs passed from $(words $(RESET_SEEDS)) random starts each"

# Run the bench's vec_lead test at 4 and at 3 lanes
# Sign-off runs it as an extra bench at 4 lanes only.
VEC_LEAD_OUT ?= $(BUILD)/vec_lead

vec-lead:
	JOBS=$(THREADS) BUILD_DIR=$(VEC_LEAD_OUT) bash tests/unit/run_lanes.sh vec_lead
