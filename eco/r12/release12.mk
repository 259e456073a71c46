# Release 1.2: functional ECO on the release 1.1 database
#
# The release 1.1 RTL, bench and flow stay as they are. The change of release 1.2 is a set
# of patches in eco/, applied to a copy of rtl/, tb/ and design.json in build/r12/src. The
# copy is written again only when the content of its sources or patches changes, so that
# make's dates stand for content in the stages behind it.

R12_DIR := $(FLOW_ROOT)/build/r12
R12_SRC := $(R12_DIR)/src
R12_PATCHES := $(sort $(wildcard $(FLOW_ROOT)/eco/*.patch))
R12_INPUTS := $(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv $(FLOW_ROOT)/tb/*.sv $(FLOW_ROOT)/tb/macros/*.v)) \
	$(FLOW_ROOT)/design.json $(R12_PATCHES)
R12_VERILOG = $(addprefix $(R12_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(FLOW_ROOT)/design.json"))["files"]))'))

.PHONY: r12_src

# Patched copy of the RTL and bench
r12_src:
	@sum=$$(cat $(R12_INPUTS) | md5sum | cut -d' ' -f1); \
	if [ "$$(cat $(R12_DIR)/src.md5 2>/dev/null)" = "$$sum" ]; then \
		echo "r12_src: $(R12_SRC) is up to date ($$sum)"; \
	else \
		echo "r12_src: applying $(notdir $(R12_PATCHES)) to a copy in $(R12_SRC)"; \
		rm -rf $(R12_SRC) && mkdir -p $(R12_SRC) && \
		cp -r $(FLOW_ROOT)/rtl $(FLOW_ROOT)/tb $(FLOW_ROOT)/design.json $(R12_SRC)/ && \
		for patch in $(R12_PATCHES); do patch -s -d $(R12_SRC) -p1 < $$patch || exit 1; done && \
		python3 $(FLOW_ROOT)/scripts/r12_design.py $(R12_SRC)/design.json && \
		echo $$sum > $(R12_DIR)/src.md5; \
	fi

# Synthesis of the patched RTL with the release settings
R12_VARIANT := r12
R12_RESULTS := $(FLOW_WORK)/results/asap7/conn_sched/$(R12_VARIANT)
ORFS_R12 = $(ORFS_COMMON) FLOW_VARIANT=$(R12_VARIANT) VERILOG_FILES="$(R12_VERILOG)"

.PHONY: r12_synth

r12_synth: r12_src cells
	$(ORFS_R12) DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth

# Netlist of the patched RTL
# Hierarchical synthesis renames internal nets across the whole design, so unchanged
# modules come out restructured. The netlist of the patched RTL therefore takes the
# modules whose RTL the patches change from the new synthesis and every other module
# from release 1.1's synthesis, which the start database was built from.
R12_MERGED := $(R12_DIR)/synth/conn_sched.v
R12_MERGED_DB := $(R12_DIR)/synth/conn_sched.odb
R12_PATCHED := $(R12_DIR)/patch/patched.odb
R12_PATCH_REPORT := $(R12_DIR)/patch/patch.json

.PHONY: r12_netlist r12_patch r12_route r12 r12_timing r12_views r12_reset_x r12_signoff

r12_netlist: r12_synth start_db
	@mkdir -p $(dir $(R12_MERGED))
	python3 $(FLOW_ROOT)/scripts/r12_merge.py --old $(R11_SYNTH) --new $(R12_RESULTS)/1_2_yosys.v \
		--patch $(R12_PATCHES) --output $(R12_MERGED).new
	@if cmp -s $(R12_MERGED).new $(R12_MERGED) && [ -f $(R12_MERGED_DB) ]; then \
		rm $(R12_MERGED).new; echo "r12_netlist: $(R12_MERGED) is unchanged"; \
	else \
		mv $(R12_MERGED).new $(R12_MERGED) && \
		$(ORFS_R12) run RUN_SCRIPT=$(FLOW_ROOT)/flow/r12_netlist.tcl RUN_LOG_NAME_STEM=r12_netlist \
			MERGED_NETLIST=$(R12_MERGED) MERGED_DB=$(R12_MERGED_DB); \
	fi

# Registers whose next state the patched RTL changes
R12_CHANGED := $(R12_DIR)/equiv/changed.txt

$(R12_CHANGED): $(R12_MERGED_DB) $(FLOW_ROOT)/scripts/r12_equiv.sh
	$(FLOW_ROOT)/scripts/r12_equiv.sh $(R11_SYNTH) $(R12_MERGED) $@

# Copy the changed cones into the release 1.1 database
r12_patch: r12_netlist $(R12_PATCHED)

$(R12_PATCHED): $(R12_MERGED_DB) $(R11_DB) $(R12_CHANGED) $(FLOW_ROOT)/scripts/r12_patch.py
	@mkdir -p $(dir $@)
	openroad -python -exit $(FLOW_ROOT)/scripts/r12_patch.py --old $(R11_RESULTS)/base/1_synth.odb \
		--new $(R12_MERGED_DB) --start $(R11_DB) --changed $(R12_CHANGED) \
		--liberty '$(FLOW_ROOT)/build/platform/asap7/lib/NLDM/*_TT_*.lib*' \
		--output $@ --report $(R12_PATCH_REPORT) > $(R12_DIR)/patch/patch.log 2>&1 || \
		{ tail -20 $(R12_DIR)/patch/patch.log; exit 1; }
	grep -v ': \(add\|remove\|reconnect\|scan\) ' $(R12_DIR)/patch/patch.log

# Place, repair and route the patch, then fill, extract and stream out
r12_route: r12_patch $(R12_RESULTS)/5_route.odb

$(R12_RESULTS)/5_route.odb: $(R12_PATCHED) $(FLOW_ROOT)/flow/r12_route.tcl
	$(ORFS_R12) run RUN_SCRIPT=$(FLOW_ROOT)/flow/r12_route.tcl RUN_LOG_NAME_STEM=r12_route \
		ECO_SOURCE=$(R11_RESULTS)/eco PATCHED_DB=$(R12_PATCHED) PATCH_REPORT=$(R12_PATCH_REPORT)

r12: r12_route $(R12_RESULTS)/6_final.gds

$(R12_RESULTS)/6_final.gds: $(R12_RESULTS)/5_route.odb
	$(ORFS_R12) do-finish
	$(ORFS_R12) do-gds

# Threshold voltage swaps on the extracted patch, in a variant of their own
# The stage always runs: with no path under its margins it swaps nothing and the database
# is the routed one.
R12_TIMING_VARIANT := r12t
R12T_RESULTS := $(FLOW_WORK)/results/asap7/conn_sched/$(R12_TIMING_VARIANT)
ORFS_R12T = $(ORFS_COMMON) FLOW_VARIANT=$(R12_TIMING_VARIANT) VERILOG_FILES="$(R12_VERILOG)"

r12_timing: r12 $(R12T_RESULTS)/6_final.gds

$(R12T_RESULTS)/6_final.gds: $(R12_RESULTS)/6_final.gds $(FLOW_ROOT)/flow/r12_timing.tcl
	$(ORFS_R12T) run RUN_SCRIPT=$(FLOW_ROOT)/flow/r12_timing.tcl RUN_LOG_NAME_STEM=r12_timing ECO_SOURCE=$(R12_RESULTS)
	$(ORFS_R12T) do-finish
	$(ORFS_R12T) do-gds

# Hand-off views and sign-off of release 1.2
R12_VIEWS := $(FLOW_ROOT)/build/r12/views
R12_CONFIG := signoff/conn_sched_r12.toml

r12_views: r12_timing
	$(MAKE) --no-print-directory views ECO_VARIANT=$(R12_TIMING_VARIANT) VIEWS=$(R12_VIEWS) \
		FLOW_VERILOG="$(R12_VERILOG)"

# Four-state reset simulation of the patched RTL
r12_reset_x: r12_src
	scripts/reset_x.sh $(foreach file,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),--replace $(file)=$(R12_SRC)/$(file))

r12_signoff: r12_timing r12_views r12_reset_x
	scripts/scan_shift.sh --log $(R12_DIR)/patch/patch.log $(R12T_RESULTS)/6_final.odb
	python3 scripts/check_cells.py $(R12_VIEWS)/conn_sched.v
	signoff run $(R12_CONFIG) --out build/signoff/r12 $(SIGNOFF_ARGS)
