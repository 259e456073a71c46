# Connection scheduler build

SHELL := /bin/bash
CONFIG := signoff/conn_sched.toml
RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
KIT_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

include flow/flow.mk

.PHONY: all lint docs reset_x function mutants coverage early model ci clean power_sources signoff picture views cases

all: function

# RTL lint, with the kit's clock gate model
lint:
	@echo "== lint: verilator on the RTL"
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
		--top-module conn_sched scripts/lint.vlt $(RTL_FILES) tb/macros/*.v $(KIT_CELLS)

# Four-state reset simulation in Icarus
reset_x:
	scripts/reset_x.sh

# Documents render without warnings
docs:
	@echo "== docs: reStructuredText"
	for doc in doc/*.rst runs/*.rst; do python3 -m docutils --halt=warning $$doc /dev/null || exit 1; done

# Function: testbench on the RTL; the sign-off configuration reads the restricted cell list
function: cells
	signoff run $(CONFIG) --only $(FUNCTION_CHECKS) --out build/signoff/function

mutants: cells
	signoff run $(CONFIG) --only mutants --out build/signoff/mutants

coverage: cells
	signoff run $(CONFIG) --only coverage --out build/signoff/coverage

# Constraints and taps on the placed database
early: place
	signoff run $(CONFIG) --early $(FLOW_RESULTS)/3_place.odb --out build/signoff/early

# Protocol models, outside CI
model:
	$(MAKE) -C model

# Bad inputs: each own check must fail on its case
CASES := build/cases

cases: cells
	@echo "== cases: check_cells on a netlist with a banned cell"
	! python3 scripts/check_cells.py tests/cases/banned_cells.v
	@echo "== cases: read-back of an empty layout and of a missing view"
	mkdir -p $(CASES)/views
	: > $(CASES)/empty.gds
	! $(PYTHON_EXE) scripts/read_gds.py $(CASES)/empty.gds
	! $(MAKE) --no-print-directory read_views VIEWS=$(abspath $(CASES)/views)

# Continuous integration
ci: lint docs reset_x cases function check_cells check_floorplan early
	@echo "== ci: done"

# Full build to GDS and sign-off in both modes, outside CI
signoff: eco views power_sources reset_x
	scripts/scan_shift.sh --log $(FLOW_WORK)/logs/asap7/conn_sched/$(FLOW_VARIANT)/3_1_place_gp_skip_io.log $(FINAL_DB)
	python3 scripts/check_cells.py build/views/conn_sched.v
	signoff run $(CONFIG) --out build/signoff/conn_sched $(SIGNOFF_ARGS)

clean:
	rm -rf build/*

# Checks wait for their stage
check_cells: synth
check_floorplan: place

# Hand-off views from the final database, each read back once
views: view_files
	$(MAKE) --no-print-directory read_views
	ls -l $(VIEWS)

# Bump feed points for the IR analysis, from the final DEF
power_sources: eco
	python3 scripts/bump_sources.py

# Layout picture of the routed block for the README
PICTURE ?= runs/layout.png
PYTHON_EXE ?= python3

picture:
	$(PYTHON_EXE) scripts/layout_picture.py $(ECO_RESULTS)/6_final.gds $(PICTURE) --width 1200
