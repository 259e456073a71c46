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
PYTHON_EXE ?= python3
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

.PHONY: cells synth floorplan place cts grt route final eco view_files read_views flow-clean check_cells check_floorplan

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
# They read only the final database, so that copied or older flow stages never rerun here.
VIEWS ?= $(FLOW_ROOT)/build/views
FINAL_DB := $(ECO_RESULTS)/6_final.odb
VIEW_LOGS := $(FLOW_WORK)/logs/asap7/conn_sched/$(ECO_VARIANT)
VIEW_MODES := func shift
# The kit's extraction rules hold one RC corner, so every corner reads the same SPEF.
VIEW_CORNERS := ss tt ff
READ_JOBS := netlist power

# Run one OpenROAD session and print its progress lines
define view_session
( $(ORFS_ECO) --silent run VIEWS_DIR=$(VIEWS) RUN_SCRIPT=$(1) RUN_LOG_NAME_STEM=$(2) $(3) > /dev/null; \
	status=$$?; grep -E '^(views|read_views):|ERROR|^Error' $(VIEW_LOGS)/$(2).log; exit $$status ) || exit 1
endef

view_files: $(FINAL_DB)
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	@for mode in $(VIEW_MODES); do \
		$(call view_session,$(FLOW_ROOT)/flow/views.tcl,views_$$mode,VIEW_JOB=sdc VIEW_MODE=$$mode); \
	done
	@for corner in $(VIEW_CORNERS); do \
		$(call view_session,$(FLOW_ROOT)/flow/views.tcl,views_$$corner,VIEW_JOB=model VIEW_CORNER=$$corner); \
	done
	@$(call view_session,$(FLOW_ROOT)/flow/views.tcl,views_physical,VIEW_JOB=physical)
	cp $(ECO_RESULTS)/6_final.gds $(VIEWS)/conn_sched.gds
	cp $(ECO_RESULTS)/6_final.spef $(VIEWS)/conn_sched.spef

$(FINAL_DB):
	@echo "views: $@ is missing, build it with make eco"
	@exit 1

# Read every view back in OpenROAD and KLayout
read_views:
	@for job in $(READ_JOBS); do \
		$(call view_session,$(FLOW_ROOT)/scripts/read_views.tcl,read_views_$$job,READ_JOB=$$job); \
	done
	@for corner in $(VIEW_CORNERS); do \
		$(call view_session,$(FLOW_ROOT)/scripts/read_views.tcl,read_views_$$corner,READ_JOB=model READ_CORNER=$$corner); \
	done
	@$(PYTHON_EXE) $(FLOW_ROOT)/scripts/read_gds.py $(VIEWS)/conn_sched.gds

# Checks
check_cells: cells
	python3 $(FLOW_ROOT)/scripts/check_cells.py $(FLOW_RESULTS)/1_2_yosys.v

PLACED_DB ?= $(FLOW_RESULTS)/3_place.odb

check_floorplan: cells
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_floorplan.tcl PLACED_DB=$(PLACED_DB)

flow-clean:
	rm -rf $(FLOW_WORK)/*/asap7/conn_sched/$(FLOW_VARIANT)
