# Late change: the decided-bit stream on the east edge, as an ECO on the
# routed base

LATE_WORK_HOME ?= $(CURDIR)/build/late
LATE_BASE_DB ?= $(FINAL_DB)
LATE_CORES ?= 4
LATE_RESULTS = $(LATE_WORK_HOME)/results/ihp-sg13g2/mtd_top/late
LATE_ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(LATE_WORK_HOME) \
	FLOW_VARIANT=late SRAM_LIB_DIR=$(SRAM_LIB_DIR) NUM_CORES=$(LATE_CORES)

export EAST_PIN_LAYER = Metal3
# The repair judges the stream from placement, and the corridor's long
# wires read slower once extracted, so setup is repaired with a margin
export LATE_SETUP_MARGIN ?= 0.2

.PHONY: late-change late-gds late-compare test-late-compare late-check-floorplan

LATE_COMPARE = COMPARE_BASE=$(LATE_BASE_DB) COMPARE_CHANGED=$(LATE_RESULTS)/6_final.odb \
	openroad -exit -no_splash eco/compare_databases.tcl

late-change: sram-libs
	$(call logged,LATE_BASE_DB=$(LATE_BASE_DB) $(LATE_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/late_change.tcl RUN_LOG_NAME_STEM=late_change,late-change)
	$(call logged,$(LATE_ORFS) do-gds,late-gds)
	$(call logged,$(LATE_COMPARE),late-compare)

late-gds:
	$(call logged,$(LATE_ORFS) do-gds,late-gds)

late-compare:
	$(call logged,$(LATE_COMPARE),late-compare)

test-late-compare:
	eco/test_compare_bad.sh $(LATE_BASE_DB) $(LATE_RESULTS)/6_final.odb $(LATE_WORK_HOME)/compare_bad

# The floorplan check on a patched copy that expects the stream on the east
# edge
LATE_CHECK_HOME = $(LATE_WORK_HOME)/check

late-check-floorplan:
	rm -rf $(LATE_CHECK_HOME)
	mkdir -p $(LATE_CHECK_HOME)
	cp -r flow $(LATE_CHECK_HOME)/
	patch -p1 -d $(LATE_CHECK_HOME) < eco/check_floorplan.patch
	$(call logged,PROJECT_HOME=$(LATE_CHECK_HOME) WORK_HOME=$(LATE_WORK_HOME) CHECK_DB=$(LATE_RESULTS)/6_final.odb \
	  openroad -exit -no_splash $(LATE_CHECK_HOME)/flow/scripts/check_floorplan.tcl,late-check)
