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
export NUM_CORES ?= 12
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
# Outline frozen from the frozen scan netlist (RTL of bd009fb): cells 8,813.2 um2 and macros
# 20,273.2 um2 at 56% give a core of 249.804 x 208.170 um (1.2 to 1) and, with eight rows of
# margin, a die of 254.988 x 212.490 um. flow/floorplan.tcl derives the same figures and prints both.
export DIE_AREA = 0 0 254.988 212.490
export CORE_AREA = 2.592 2.160 252.396 210.330
export MACRO_PLACEMENT_TCL = $(FLOW_ROOT)/flow/macros.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 0.378
# Cut every row inside the 0.96 um gaps of the macro stacks, so that no tap lands there
export MACRO_ROWS_HALO_Y = 0.54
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
# Build BUFx12 trees, estimated on M5, with small clusters for sharp clock edges. Two levels
# of clustering cut the register spread at SS from 132 to 85 ps against the single-level tree.
export PRE_CTS_TCL = $(FLOW_ROOT)/flow/cts.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels \
	-buf_list BUFx12_ASAP7_75t_L -root_buf BUFx16f_ASAP7_75t_L -sink_clustering_buffer BUFx12_ASAP7_75t_L \
	-sink_clustering_size 16 -sink_clustering_max_diameter 25 -sink_clustering_levels 2
# Repair timing after the constraints are read against the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_ROOT)/flow/post_cts.tcl
# A hold margin of 25 ps stopped the repair at one scan input it could not reach (RSZ-0064)
# with 5,000 ps of hold misses left, so the margin stays at 15 and the ECO takes the rest.
export HOLD_SLACK_MARGIN = 15
# Over-fix slew and capacitance before routing: the routed wires of P4 left 52 pins up to 16%
# over the Liberty slew limit at SS.
export SLEW_MARGIN = 25
export CAP_MARGIN = 20
export SETUP_SLACK_MARGIN = 0

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/flow/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/flow/post_global_route.tcl
export SKIP_ANTENNA_REPAIR = 1
export PRE_DETAIL_ROUTE_TCL = $(FLOW_ROOT)/flow/detail_route.tcl
# Leave the stock fill step empty: the detailed route hook fills the rows before routing.
export FILL_CELLS =

# Final
export POST_FINAL_REPORT_TCL = $(FLOW_ROOT)/flow/final.tcl

# Reports
# Skip the stock metric reports: their clock skew report crashed OpenSTA on this tree. Each hook
# writes its own figures.
export SKIP_REPORT_METRICS = 1
