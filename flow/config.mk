# Connection scheduler flow settings

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Design
export DESIGN_NAME = conn_sched
export PLATFORM = asap7
export PLATFORM_DIR = $(FLOW_ROOT)/build/platform/asap7
export VERILOG_FILES ?= $(addprefix $(FLOW_ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(FLOW_ROOT)/design.json"))["files"]))'))
export SDC_FILE = $(FLOW_ROOT)/constraints/func.sdc
# Keep the SDC path for the hooks, since the flow unsets SDC_FILE after synthesis
export FLOW_SDC = $(SDC_FILE)
export NUM_CORES ?= 8
export LAYER_PARASITICS_FILE = $(FLOW_ROOT)/flow/parasitics.tcl
export OR_SEED = 42

# Memories
MACROS = fakeram_256x64 fakeram7_256x32 fakeram7_2048x39 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# Corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# Read the RTL with slang: the built-in reader lacks SystemVerilog casts.
export SYNTH_HDL_FRONTEND = slang
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1212
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_ROOT)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_ROOT)/flow/scan.tcl
export FLOORPLAN_UTILIZATION = 56
export FLOORPLAN_ASPECT = 1.2
export MACRO_PLACEMENT_TCL = $(FLOW_ROOT)/flow/macros.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 0.378
export MACRO_ROWS_HALO_Y = 0.27
export IO_CONSTRAINTS = $(FLOW_ROOT)/flow/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PDN_TCL = $(FLOW_ROOT)/flow/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.68
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_ROOT)/flow/scan.tcl
export POST_RESIZE_TCL = $(FLOW_ROOT)/flow/place.tcl
export TNS_END_PERCENT = 100

# Clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
