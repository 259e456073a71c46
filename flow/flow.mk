# Connection scheduler physical flow

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(FLOW_ROOT)/build/flow
FLOW_VARIANT ?= base
# Pin the thread count, since detailed routing and repair take other paths at another count
FLOW_THREADS_PINNED := 12
ifneq ($(origin FLOW_THREADS),undefined)
ifneq ($(FLOW_THREADS),$(FLOW_THREADS_PINNED))
$(error FLOW_THREADS is pinned at $(FLOW_THREADS_PINNED), got $(FLOW_THREADS))
endif
endif
FLOW_THREADS := $(FLOW_THREADS_PINNED)
PLATFORM_COPY := $(FLOW_ROOT)/build/platform/asap7
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/conn_sched/$(FLOW_VARIANT)

# Keep DFFHQx4 out of synthesis: it has no scan twin. The platform assigns
# DONT_USE_CELLS itself, so only make's command line overrides it.
FLOW_DONT_USE := *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Map to LVT and RVT only, so that SLVT enters later by swaps on critical paths.
SYNTH_DONT_USE := $(FLOW_DONT_USE) *_ASAP7_75t_SL

ORFS_COMMON = $(MAKE) -C $(FLOW_HOME) --no-print-directory \
	DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_THREADS) \
	$(if $(FLOW_VERILOG),VERILOG_FILES="$(FLOW_VERILOG)")
ORFS = $(ORFS_COMMON) FLOW_VARIANT=$(FLOW_VARIANT)

# The timing ECO writes a variant of its own, which the views and the sign-off read
ECO_VARIANT := eco
ECO_RESULTS := $(FLOW_WORK)/results/asap7/conn_sched/$(ECO_VARIANT)
ORFS_ECO = $(ORFS_COMMON) FLOW_VARIANT=$(ECO_VARIANT) DONT_USE_CELLS="$(FLOW_DONT_USE)"

.PHONY: cells synth floorplan place cts grt route final eco views flow-clean check_cells check_floorplan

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

cts: place
	$(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" cts

grt: cts
	$(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" grt

route: grt
	$(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" route

final: route
	$(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" finish

# Timing ECO on the routed database, then fill, final report and GDS
eco: final $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.odb $(FLOW_ROOT)/flow/eco.tcl
	$(ORFS_ECO) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=7_eco ECO_SOURCE=$(FLOW_RESULTS)
	$(ORFS_ECO) do-finish
	$(ORFS_ECO) do-gds

# Hand-off views
# The kit's extraction rules hold one RC corner, so both corners get the same parasitics.
VIEWS ?= $(FLOW_ROOT)/build/views
VIEW_CORNERS := slow fast

views: eco
	mkdir -p $(VIEWS)
	for mode in func shift; do \
		$(ORFS_ECO) run RUN_SCRIPT=$(FLOW_ROOT)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$mode \
			VIEW_JOB=sdc VIEW_MODE=$$mode VIEWS_DIR=$(VIEWS) || exit 1; \
	done
	for corner in $(VIEW_CORNERS); do \
		$(ORFS_ECO) run RUN_SCRIPT=$(FLOW_ROOT)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
			VIEW_JOB=model VIEW_CORNER=$$corner VIEW_CORNERS="$(VIEW_CORNERS)" VIEWS_DIR=$(VIEWS) || exit 1; \
	done
	cp $(ECO_RESULTS)/6_final.gds $(VIEWS)/conn_sched.gds
	for corner in $(VIEW_CORNERS); do cp $(ECO_RESULTS)/6_final.spef $(VIEWS)/conn_sched_$$corner.spef; done
	ls -l $(VIEWS)

# Checks
check_cells: cells
	python3 $(FLOW_ROOT)/scripts/check_cells.py $(FLOW_RESULTS)/1_2_yosys.v

PLACED_DB ?= $(FLOW_RESULTS)/3_place.odb

check_floorplan: cells
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_floorplan.tcl PLACED_DB=$(PLACED_DB)

flow-clean:
	rm -rf $(FLOW_WORK)/*/asap7/conn_sched/$(FLOW_VARIANT)
