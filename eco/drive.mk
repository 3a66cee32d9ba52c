# Drive ECO: drivers over their capacitance limit at sign-off's slow corner
# get the next drive strength, on the routed base (eco/drive.tcl). Its
# result is the base revision that sign-off, the own checks, the hand-off
# views and the late change read.

DRIVE_BASE_DB ?= $(RESULTS)/6_final.odb
DRIVE_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/mtd_top/drive
DRIVE_ORFS = $(ORFS) FLOW_VARIANT=drive SRAM_LIB_DIR=$(SRAM_LIB_DIR)

.PHONY: drive

drive: sram-libs
	$(call logged,DRIVE_BASE_DB=$(DRIVE_BASE_DB) $(DRIVE_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/drive.tcl RUN_LOG_NAME_STEM=drive,drive)
	$(call logged,$(DRIVE_ORFS) do-gds,drive-gds)
	cat $(WORK_HOME)/reports/ihp-sg13g2/mtd_top/drive/drive.rpt
