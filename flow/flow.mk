# Connection scheduler physical flow

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(FLOW_ROOT)/build/flow
FLOW_VARIANT ?= base
FLOW_THREADS ?= 8
PLATFORM_COPY := $(FLOW_ROOT)/build/platform/asap7
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/conn_sched/$(FLOW_VARIANT)

# Keep DFFHQx4 out of synthesis: it has no scan twin. The platform assigns
# DONT_USE_CELLS itself, so only make's command line overrides it.
FLOW_DONT_USE := *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Map to LVT and RVT only, so that SLVT enters later by swaps on critical paths.
SYNTH_DONT_USE := $(FLOW_DONT_USE) *_ASAP7_75t_SL

ORFS = $(MAKE) -C $(FLOW_HOME) --no-print-directory \
	DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(FLOW_THREADS) \
	$(if $(FLOW_VERILOG),VERILOG_FILES="$(FLOW_VERILOG)")

.PHONY: cells synth floorplan place flow-clean check_cells check_floorplan

# Restricted cell list
cells: $(PLATFORM_COPY)/config.mk

$(PLATFORM_COPY)/config.mk: $(FLOW_ROOT)/scripts/cell_list.py
	python3 $(FLOW_ROOT)/scripts/cell_list.py
	touch $@

# Flow stages
synth: cells
	$(ORFS) DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth

floorplan: synth
	$(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" floorplan

place: floorplan
	$(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" place

# Checks
check_cells: cells
	python3 $(FLOW_ROOT)/scripts/check_cells.py $(FLOW_RESULTS)/1_2_yosys.v

PLACED_DB ?= $(FLOW_RESULTS)/3_place.odb

check_floorplan: cells
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_floorplan.tcl PLACED_DB=$(PLACED_DB)

flow-clean:
	rm -rf $(FLOW_WORK)/*/asap7/conn_sched/$(FLOW_VARIANT)
