# Physical design of mtd_top with OpenROAD-flow-scripts

FLOW_HOME ?= $(error FLOW_HOME must point to OpenROAD-flow-scripts' flow folder)
WORK_HOME ?= $(CURDIR)/build/flow
NUM_CORES ?= 8
RUN_LOGS = $(WORK_HOME)/runs
STAMP := $(shell date +%Y%m%d-%H%M%S)

ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME) NUM_CORES=$(NUM_CORES)
RESULTS = $(WORK_HOME)/results/ihp-sg13g2/mtd_top/base

define logged
	mkdir -p $(RUN_LOGS)
	set -o pipefail; $(1) 2>&1 | tee $(RUN_LOGS)/$(STAMP)-$(2).log
endef

SHELL = /bin/bash

.PHONY: synth floorplan place flow-ci check-floorplan test-check-floorplan clean-flow sram-libs

# SRAM views for the timing corners
# The kit's SRAM views give A_DOUT a max_capacitance of 6.4e-14 in pF, a value
# meant in farads, and repair stops on it (RSZ-0169). The flow reads copies
# with the limit at 0.064 pF.
SRAM_LIB_DIR = $(WORK_HOME)/sram_lib
SRAM_VIEWS = $(foreach sram,256x48 256x64 64x64,$(foreach corner,slow_1p08V_125C fast_1p32V_m55C,RM_IHPSG13_1P_$(sram)_c2_bm_bist_$(corner).lib))

$(SRAM_LIB_DIR)/%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/%.lib
	mkdir -p $(@D)
	sed 's/max_capacitance *: *"6.4e-14"/max_capacitance : 0.064/' $< > $@

sram-libs: $(addprefix $(SRAM_LIB_DIR)/,$(SRAM_VIEWS))

synth: sram-libs
	$(call logged,$(ORFS) synth,synth)

floorplan: sram-libs
	$(call logged,$(ORFS) floorplan,floorplan)

place: sram-libs
	$(call logged,$(ORFS) place,place)

check-floorplan:
	$(call logged,WORK_HOME=$(WORK_HOME) openroad -exit -no_splash flow/scripts/check_floorplan.tcl,check)

test-check-floorplan:
	$(call logged,flow/tests/check_floorplan_bad.sh $(RESULTS) $(WORK_HOME)/check_bad,check-bad)

flow-ci: place check-floorplan test-check-floorplan

clean-flow:
	$(ORFS) clean_all
