# Tool names and their own options

SYNTH_TOOL ?= gatesyn
PNR_TOOL_EXE ?= /usr/local/bin/laypnr
EQCHECK_TOOL ?= eqcheck

# Synthesis
# Run the script with the file list, libraries and constraints as environment.
SYNTH_CMD = MCTF_TOP=$(TOP) MCTF_SYNTH_DIR=$(SYNTH_DIR) MCTF_LIB_DIR=$(PLATFORM_DIR)/lib/NLDM \
	MCTF_THREADS=$(THREADS) MCTF_TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	MCTF_CELL_LEFS="$(SYNTH_LEFS)" MCTF_RTL_FILES="$(RTL_FILES)" MCTF_SDC=$(CURDIR)/constraints/mctf_func.sdc \
	MCTF_SCAN_FREE=1 $(SYNTH_TOOL) $(CURDIR)/tools/synth.tcl
SYNTH_SUMMARY = FLOW-040|Warning

# Place and route in the stock flow
# The router takes OpenROAD's commands, so the flow runs it in place of openroad.
PNR_FLOW_VARS = OPENROAD_EXE=$(PNR_TOOL_EXE)

# Equivalence
# The reference is the RTL with the scan outputs removed, since they read 0 there.
EQ_REF_CMD = $(SYNTH_TOOL) ref --top $(TOP) --threads $(THREADS) $(foreach lib,$(EQ_LIBS),--lib $(lib)) \
	$(foreach port,$(EQ_REMOVED_PORTS),--remove-port $(port)) -o $(EQ_DIR)/in/ref.v $(RTL_FILES)
EQ_CMD = cd $(EQ_DIR) && $(EQCHECK_TOOL) --config job.yaml

# Run a script of our own in the router, outside the stock flow
PNR_RUN = $(PNR_TOOL_EXE) -exit -no_init -threads $(THREADS)

# Simulation from a random start state
# mctf starts from two-state values drawn from the seed. The runner leaves
# out assertion reports in the first POWER_UP_NS, before both reset
# synchronizers have acted, and counts them.
POWER_UP_NS ?= 30
RANDOM_START_SIM = poppy sim --threads 1 --build-threads 1 --timescale 1ns/1ps --top mctf_tb --two-state-module mctf
RANDOM_START_RUN = SIM="$(RANDOM_START_SIM)" POWER_UP_NS=$(POWER_UP_NS) bash tools/random_start.sh
