# Drive ECO: drivers over their capacitance or slew limit at sign-off's slow
# corner get the next drive strength, and the SRAM pins antenna diodes, on
# the routed base (eco/drive.tcl). Its
# result is the base revision that sign-off, the own checks, the hand-off
# views and the late change read.

DRIVE_BASE_DB ?= $(RESULTS)/6_final.odb
DRIVE_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/mtd_top/drive
DRIVE_ORFS = $(ORFS) FLOW_VARIANT=drive SRAM_LIB_DIR=$(SRAM_LIB_DIR)

.PHONY: drive test-drive-check

drive: sram-libs
	$(call logged,DRIVE_BASE_DB=$(DRIVE_BASE_DB) $(DRIVE_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/drive.tcl RUN_LOG_NAME_STEM=drive,drive)
	$(call logged,$(DRIVE_ORFS) do-gds,drive-gds)
	cat $(WORK_HOME)/reports/ihp-sg13g2/mtd_top/drive/drive.rpt

# The stage's capacitance and slew check on the flow's database, where it
# must list the pins that the stage sizes (run the stage first, for its extraction of
# that database)
DRIVE_CHECK_BAD = $(DRIVE_RESULTS)/check_bad_shift.txt

test-drive-check:
	rm -f $(DRIVE_CHECK_BAD)
	$(call logged,LIMITS_DB=$(DRIVE_BASE_DB) LIMITS_SPEF=$(DRIVE_RESULTS)/drive_base_slow.spef \
	  LIMITS_SDC=$(CURDIR)/constraints/shift.sdc LIMITS_OUT=$(DRIVE_CHECK_BAD) \
	  $(DRIVE_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/drive_limits.tcl RUN_LOG_NAME_STEM=drive_check_bad,drive-check-bad)
	cat $(DRIVE_CHECK_BAD)
	if [ -s $(DRIVE_CHECK_BAD) ]; then \
	  echo "The capacitance and slew check lists $$(wc -l < $(DRIVE_CHECK_BAD)) pins over their limit on the flow's database, as it should"; \
	else \
	  echo "FAIL: the capacitance and slew check lists no pin on the flow's database"; exit 1; \
	fi
