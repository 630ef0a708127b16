# mctf flow settings

export DESIGN_NAME = mctf
export DESIGN_NICKNAME = mctf
export PLATFORM = asap7

MCTF_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export MCTF_ROOT
export MCTF_BUILD ?= $(MCTF_ROOT)/build
FLOW_HOOKS = $(MCTF_ROOT)/flow

# Synthesis
# Synthesis runs outside the stock flow, which only copies the netlist.
export SYNTH_NETLIST_FILES ?= $(MCTF_BUILD)/synth/mctf.v
export SDC_FILE = $(MCTF_ROOT)/constraints/mctf_func.sdc
export MCTF_SDC ?= $(SDC_FILE)

# Leave scan_en free so that the shift paths get hold repair
export MCTF_SCAN_FREE = 1
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)

# Libraries and corners
# Synthesis maps to RVT and LVT, and repair may also take SLVT.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
# The die and core come from the netlist area (scripts/size_core.tcl).
-include $(MCTF_BUILD)/floorplan.mk
export PLACE_SITE = asap7sc7p5t
export FOOTPRINT_TCL = $(FLOW_HOOKS)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_HOOKS)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_HOOKS)/macros.tcl
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_TCL = $(FLOW_HOOKS)/tapcell.tcl
export PDN_TCL = $(FLOW_HOOKS)/pdn.tcl
export POST_PDN_TCL = $(FLOW_HOOKS)/post_pdn.tcl

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_HOOKS)/post_global_place.tcl
# Input ports that placement leaves unbuffered get this buffer back
export MCTF_PORT_BUFFER = BUFx3_ASAP7_75t_SL
export PRE_DETAIL_PLACE_TCL = $(FLOW_HOOKS)/padding.tcl
export PRE_RESIZE_TCL = $(FLOW_HOOKS)/padding.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_HOOKS)/padding.tcl
export PRE_CTS_TCL = $(FLOW_HOOKS)/padding.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_HOOKS)/padding.tcl
export HOLD_SLACK_MARGIN = 10
# Repair setup 20 ps beyond the clock, since repair at zero left the rebuilt
# RTL at +0.8 ps after the ECO round, under the slack kept at sign-off.
export SETUP_SLACK_MARGIN = 20

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# Reports
export SKIP_REPORT_METRICS ?= 0
