# Release 1.1 start database for the functional ECO of release 1.2
#
# Release 1.1 is the tree of commit R11_COMMIT. Its routed and signed-off database is
# rebuilt from that tree, extracted from this repository's history into build/r11/src
# with a build folder of its own, on the pinned thread count. The tree is extracted
# again only when R11_COMMIT changes; its own make resumes an interrupted build.
# The database is then compared with the checksum recorded for run P10, the clean
# release build of release 1.1, so that the ECO starts from that very database.

R11_COMMIT := f2bf34ae8ae16f0b9c654d9ac25db86ad58888b1
R11_ODB_MD5 := f41fa77cfe130dbb2a03e812abab4aa8
R11_DIR := $(FLOW_ROOT)/build/r11
R11_RESULTS := $(R11_DIR)/src/build/flow/results/asap7/conn_sched
R11_DB := $(R11_RESULTS)/eco/6_final.odb
R11_SYNTH := $(R11_RESULTS)/base/1_2_yosys.v

.PHONY: start_db

start_db:
	@if [ "$$(cat $(R11_DIR)/commit 2>/dev/null)" != "$(R11_COMMIT)" ]; then \
		echo "start_db: extracting release 1.1 ($(R11_COMMIT)) into $(R11_DIR)/src"; \
		rm -rf $(R11_DIR) && mkdir -p $(R11_DIR)/src && \
		git -C $(FLOW_ROOT) archive $(R11_COMMIT) | tar -x -C $(R11_DIR)/src && \
		echo $(R11_COMMIT) > $(R11_DIR)/commit || exit 1; \
	fi
	$(MAKE) -C $(R11_DIR)/src --no-print-directory eco
	@sum=$$(md5sum < $(R11_DB) | cut -d' ' -f1); \
	if [ "$$sum" = "$(R11_ODB_MD5)" ]; then \
		echo "start_db: $(R11_DB) md5 $$sum equals the P10 release database"; \
	else \
		echo "start_db: $(R11_DB) md5 $$sum differs from the P10 release database ($(R11_ODB_MD5))"; exit 1; \
	fi
