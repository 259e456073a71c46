# Connection scheduler build

SHELL := /bin/bash
CONFIG := signoff/conn_sched.toml
RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
KIT_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

include flow/flow.mk

.PHONY: all lint docs reset_x function mutants coverage early model ci clean power_sources signoff picture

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

# Continuous integration
ci: lint docs reset_x function check_cells check_floorplan early
	@echo "== ci: done"

# Full build to GDS and sign-off in both modes, outside CI
FINAL_DB = $(ECO_RESULTS)/6_final.odb

signoff: eco views power_sources reset_x
	scripts/scan_shift.sh --log $(FLOW_WORK)/logs/asap7/conn_sched/$(FLOW_VARIANT)/3_1_place_gp_skip_io.log $(FINAL_DB)
	python3 scripts/check_cells.py build/views/conn_sched.v
	signoff run $(CONFIG) --out build/signoff/conn_sched $(SIGNOFF_ARGS)

clean:
	rm -rf build/*

# Checks wait for their stage
check_cells: synth
check_floorplan: place

# Bump feed points for the IR analysis, from the final DEF
power_sources: eco
	python3 scripts/bump_sources.py

# Layout picture of the routed block for the README
PICTURE ?= runs/layout.png
PYTHON_EXE ?= python3

picture:
	$(PYTHON_EXE) scripts/layout_picture.py $(ECO_RESULTS)/6_final.gds $(PICTURE) --width 1200
