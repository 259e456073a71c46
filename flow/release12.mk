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
