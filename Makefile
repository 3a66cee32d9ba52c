# Physical design of mtd_top with OpenROAD-flow-scripts

FLOW_HOME ?= $(error FLOW_HOME must point to OpenROAD-flow-scripts' flow folder)
WORK_HOME ?= $(CURDIR)/build/flow
NUM_CORES ?= 8
RUN_LOGS = $(WORK_HOME)/runs
STAMP := $(shell date +%Y%m%d-%H%M%S)

# The flow's own makefile is run one stage at a time: under a parallel make
# its floorplan targets raced (no rule for 2_1_floorplan.sdc)
ORFS = $(MAKE) -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME) NUM_CORES=$(NUM_CORES)
RESULTS = $(WORK_HOME)/results/ihp-sg13g2/mtd_top/base

define logged
	mkdir -p $(RUN_LOGS)
	set -o pipefail; $(1) 2>&1 | tee $(RUN_LOGS)/$(STAMP)-$(2).log
endef

SHELL = /bin/bash

.PHONY: steps synth floorplan place global-place flow-ci check-floorplan test-check-floorplan clean-flow sram-libs \
	test test-model test-units check-function early ci picture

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

global-place: sram-libs
	$(call logged,$(ORFS) $(RESULTS)/3_3_place_gp.odb,global-place)

CHECK_DB ?= $(RESULTS)/3_place.odb
CHECK_LEGALIZE ?= 0

check-floorplan:
	$(call logged,WORK_HOME=$(WORK_HOME) CHECK_DB=$(CHECK_DB) CHECK_LEGALIZE=$(CHECK_LEGALIZE) openroad -exit -no_splash flow/scripts/check_floorplan.tcl,check)

test-check-floorplan:
	$(call logged,CHECK_LEGALIZE=$(CHECK_LEGALIZE) flow/tests/check_floorplan_bad.sh $(CHECK_DB) $(WORK_HOME)/check_bad,check-bad)

flow-ci: global-place
	$(MAKE) check-floorplan CHECK_DB=$(RESULTS)/3_3_place_gp.odb CHECK_LEGALIZE=1
	$(MAKE) test-check-floorplan CHECK_DB=$(RESULTS)/3_3_place_gp.odb CHECK_LEGALIZE=1
	$(MAKE) test-antenna-gds

clean-flow:
	$(ORFS) clean_all

# Verification
SIGNOFF_OUT = build/signoff

test-model:
	python3 -m pytest -q -p no:cacheprovider model/test_model.py

test-units:
	tests/unit/run_acs.sh
	tests/unit/run_traceback.sh
	tests/unit/run_engine.sh
	sh tests/unit/run_top_units.sh

check-function:
	signoff run signoff/mtd_top.toml --only lock,design,bench,coverage,mutants -j 8 --out $(SIGNOFF_OUT)/function

early:
	signoff run signoff/mtd_top.toml --early $(RESULTS)/3_3_place_gp.odb -j 8 --out $(SIGNOFF_OUT)/early

test: test-model test-units check-function

# The function checks and the flow run side by side
ci:
	$(MAKE) test & test_job=$$!; \
	$(MAKE) flow-ci early; flow_status=$$?; \
	wait $$test_job; test_status=$$?; \
	exit $$((flow_status || test_status))

# Layout picture of the routed design for the README (a generated file)
PICTURE_DB ?= $(FINAL_DB)
PICTURE_PNG ?= doc/images/layout.png

picture:
	mkdir -p $(WORK_HOME)/picture
	PICTURE_DB=$(PICTURE_DB) PICTURE_DUMP=$(WORK_HOME)/picture/layout.txt openroad -exit -no_splash flow/scripts/layout_dump.tcl
	python3 flow/scripts/layout_picture.py $(WORK_HOME)/picture/layout.txt $(PICTURE_PNG) 2000

# One stage or a run of stages of the flow without remaking earlier ones, for
# work on a database that is already built (STEPS=do-cts, say)
STEPS ?=
steps:
	$(call logged,$(ORFS) $(STEPS),$(subst $(eval) ,-,$(STEPS)))

# Whole flow to GDS, sign-off and the project's own checks on the final layout
# The base revision is the drive ECO's result (eco/drive.mk) on the flow's
# routed database. Rules below name these files as prerequisites, so the
# drive ECO's folder is defined first.
include eco/drive.mk
FINAL_RESULTS = $(DRIVE_RESULTS)
FINAL_DB = $(FINAL_RESULTS)/6_final.odb
FINAL_GDS = $(FINAL_RESULTS)/6_final.gds
FINAL_SPEF = $(FINAL_RESULTS)/6_final.spef
OWN_OUT = build/own

.PHONY: finish signoff own-checks own-checks-late clock-report check-topmetal2 test-check-topmetal2 check-final-floorplan \
	check-antenna-gds test-antenna-gds

finish: sram-libs
	$(call logged,$(ORFS) finish,finish)

# The clock report at every corner of both modes, failing at the end if any
# corner failed. Each corner reads sign-off's extraction of that corner (max
# RC at slow, min RC at fast), which its run leaves in its parasitics folder.
CLOCK_SPEF_DIR ?= $(SIGNOFF_OUT)/mtd_top/parasitics
CLOCK_VIEW_slow = slow_1p08V_125C
CLOCK_VIEW_typ = typ_1p20V_25C
CLOCK_VIEW_fast = fast_1p32V_m40C

clock-report:
	mkdir -p $(OWN_OUT)
	status=0; \
	for mode in func shift; do \
	  for corner in slow typ fast; do \
	    case $$corner in slow) view=$(CLOCK_VIEW_slow);; typ) view=$(CLOCK_VIEW_typ);; fast) view=$(CLOCK_VIEW_fast);; esac; \
	    CLOCK_DB=$(FINAL_DB) CLOCK_SPEF=$(CLOCK_SPEF_DIR)/$$view.spef CLOCK_CORNER=$$corner CLOCK_MODE=$$mode \
	      CLOCK_OUT=$(OWN_OUT)/clock_$${mode}_$$corner.txt \
	      openroad -exit -no_splash flow/scripts/clock_report.tcl > $(OWN_OUT)/clock_$${mode}_$$corner.log 2>&1 || status=1; \
	    cat $(OWN_OUT)/clock_$${mode}_$$corner.txt || status=1; \
	  done; \
	done; \
	exit $$status

# Standard-cell area by kind of cell at each stage
AREA_STAGES ?= 1_synth 3_place 4_cts 6_final

.PHONY: area-report
area-report:
	mkdir -p $(OWN_OUT)
	for stage in $(AREA_STAGES); do \
	  AREA_DB=$(RESULTS)/$$stage.odb AREA_SYNTH_DB=$(RESULTS)/1_synth.odb AREA_OUT=$(OWN_OUT)/area_$$stage.txt \
	    openroad -exit -no_splash flow/scripts/area_report.tcl > $(OWN_OUT)/area_$$stage.log 2>&1 \
	    || { tail $(OWN_OUT)/area_$$stage.log; exit 1; }; \
	  cat $(OWN_OUT)/area_$$stage.txt; \
	done

check-topmetal2:
	$(PYTHON_EXE) flow/scripts/check_topmetal2.py $(FINAL_GDS)

test-check-topmetal2:
	flow/tests/check_topmetal2_bad.sh $(WORK_HOME)/check_topmetal2

check-final-floorplan:
	$(MAKE) check-floorplan CHECK_DB=$(FINAL_DB)

# Antenna rule on the final GDS, with the macros' metal and gates, where a
# driver or diode counts only from the metal that joins it (over half an
# hour), and its test on three drawn gates
ANTENNA_THREADS ?= 4

check-antenna-gds:
	flow/scripts/antenna_gds.sh $(FINAL_GDS) mtd_top $(OWN_OUT)/antenna $(ANTENNA_THREADS)

test-antenna-gds:
	flow/tests/antenna_gds_bad.sh $(WORK_HOME)/antenna_gds_bad

own-checks:
	$(MAKE) -k scan-shift reset-x clock-report check-final-floorplan check-topmetal2 check-antenna-gds \
	  RESET_X_NETLIST=$(FINAL_RESULTS)/6_final.v

own-checks-late:
	$(MAKE) -k scan-shift reset-x clock-report check-topmetal2 check-antenna-gds late-check-floorplan late-compare \
	  FINAL_DB=$(LATE_RESULTS)/6_final.odb FINAL_SPEF=$(LATE_RESULTS)/6_final.spef FINAL_GDS=$(LATE_RESULTS)/6_final.gds \
	  SCAN_NETLIST=$(LATE_RESULTS)/6_final.v RESET_X_NETLIST=$(LATE_RESULTS)/6_final.v OWN_OUT=build/own-late \
	  CLOCK_SPEF_DIR=$(SIGNOFF_OUT)/mtd_top-late/parasitics \
	  LATE_BASE_DB=$(LATE_BASE_DB)

# Both revisions: the base, then the late change on it, each signed off with
# its figures recorded and checked by the project's own scripts. The late
# change reads only the base's final database, so the base's sign-off and
# own checks run beside the change and its sign-off, with 7 sign-off jobs
# each and the change's 4 threads (LATE_CORES) on the 15 cores. The base's
# branch writes its own log, shown once both have ended.
SIGNOFF_JOBS ?= 7
SIGNOFF_BASE_LOG = $(RUN_LOGS)/$(STAMP)-signoff-base.log

signoff: finish
	$(MAKE) drive
	mkdir -p $(RUN_LOGS)
	( status=0; \
	  signoff run signoff/mtd_top.toml --record -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/mtd_top || status=1; \
	  $(MAKE) own-checks || status=1; \
	  exit $$status ) > $(SIGNOFF_BASE_LOG) 2>&1 & base=$$!; \
	status=0; \
	$(MAKE) late-change || status=1; \
	signoff run signoff/mtd_top-late.toml --record -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/mtd_top-late || status=1; \
	$(MAKE) own-checks-late || status=1; \
	wait $$base || { status=1; echo "FAIL: the base's sign-off or own checks (see $(SIGNOFF_BASE_LOG))"; }; \
	cat $(SIGNOFF_BASE_LOG); \
	exit $$status

# Four-state reset check in Icarus, and its test on copies with a port flop's
# reset tied off (RESET_X_NETLIST=$(FINAL_RESULTS)/6_final.v for the routed netlist)
RESET_X_NETLIST ?= $(RESULTS)/1_2_yosys.v

.PHONY: reset-x test-reset-x

reset-x:
	tests/reset/run_reset_x.sh $(RESET_X_NETLIST)

test-reset-x:
	tests/reset/test_reset_x_bad.sh $(RESET_X_NETLIST)

# Scan shift through every chain of a netlist, and its test on a copy with one
# chain broken
SCAN_NETLIST ?= $(FINAL_RESULTS)/6_final.v

.PHONY: scan-shift test-scan-shift

scan-shift:
	tests/scan/run_scan_shift.sh $(SCAN_NETLIST)

test-scan-shift:
	tests/scan/test_scan_shift_bad.sh $(SCAN_NETLIST)

# Hand-off views
VIEWS_HOME = $(WORK_HOME)/views
VIEWS_CORNERS = slow typ fast
VIEWS_LIBS = $(foreach corner,$(VIEWS_CORNERS),$(FINAL_RESULTS)/mtd_top_$(corner).lib)
VIEWS_LEF = $(FINAL_RESULTS)/mtd_top.lef
VIEWS_SPEF_slow = $(FINAL_RESULTS)/6_final_slow.spef
VIEWS_SPEF_typ = $(FINAL_SPEF)
VIEWS_SPEF_fast = $(FINAL_RESULTS)/6_final_fast.spef
VIEWS_MODES = $(FINAL_RESULTS)/mtd_top_func.sdc $(FINAL_RESULTS)/mtd_top_shift.sdc

.PHONY: views views-compare test-views-compare

views: $(VIEWS_LIBS) $(VIEWS_LEF) $(VIEWS_MODES)
	ls -l $(FINAL_GDS) $(VIEWS_LEF) $(VIEWS_LIBS) $(FINAL_RESULTS)/6_final.v \
	  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_SPEF_$(corner))) $(VIEWS_MODES)

# The Liberty views take the functional constraints without their driving
# cells. write_timing_model counts the clock port's driver into every arc,
# 0.25 ns of clock-to-output at the slow corner on eco-3, and the chip's
# timing then counts its own driver again.
# The late revision's budgets (VIEWS_OVERRIDES) follow the base's in one file.
VIEWS_SDC = $(VIEWS_HOME)/func_undriven.sdc
VIEWS_OVERRIDES ?=
VIEWS_AFTER_SOURCE = sed '1,/^source /d' $(VIEWS_OVERRIDES);
VIEWS_FUNC = { cat constraints/func.sdc; $(if $(VIEWS_OVERRIDES),$(VIEWS_AFTER_SOURCE)) }

$(VIEWS_SDC): constraints/func.sdc $(VIEWS_OVERRIDES)
	mkdir -p $(@D)
	$(VIEWS_FUNC) | sed '/^[[:space:]]*set_driving_cell/d' > $@
	! grep -n set_driving_cell $@

# Slow and fast parasitics
# The ECO stage's extraction writes a copy of the nominal SPEF for each corner
# of RC_CORNER_SCALES, with the corner's scale in the capacitance unit. Its
# nominal file is the same extraction as the flow's own 6_final.spef, which
# stays the typical view.
$(VIEWS_SPEF_slow) $(VIEWS_SPEF_fast) &: $(FINAL_DB)
	mkdir -p $(VIEWS_HOME)
	$(call logged,ECO_EXTRACT_DB=$(FINAL_DB) ECO_EXTRACT_SPEF=$(VIEWS_HOME)/6_final.spef \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=views_extract,views-extract)
	mv $(VIEWS_HOME)/6_final_slow.spef $(VIEWS_SPEF_slow)
	mv $(VIEWS_HOME)/6_final_fast.spef $(VIEWS_SPEF_fast)
	rm $(VIEWS_HOME)/6_final.spef

# Liberty, one corner a session
# With several corners loaded, the fast view gets the slow corner's
# clock-to-output, which hides hold misses at the top level. Each session has
# a results folder of its own, which holds the final database, the SDC above
# and the corner's SPEF under the names that generate_abstract.tcl looks for.
# load_timing.tcl sets wire values for both corners of RC_CORNER_SCALES and
# stops where only one is loaded (STA-0107), so the sessions take the
# platform's values instead. They time from the SPEF and with the SDC's
# derates, and the wire values go unused.
$(FINAL_RESULTS)/mtd_top_%.lib: $(VIEWS_SDC) $(FINAL_DB) $(VIEWS_SPEF_slow) $(VIEWS_SPEF_fast) | sram-libs
	mkdir -p $(VIEWS_HOME)/$*
	rm -f $(VIEWS_HOME)/$*/mtd_top_$*.lib $(VIEWS_HOME)/$*/mtd_top.lef
	ln -sf $(FINAL_DB) $(VIEWS_HOME)/$*/6_final.odb
	ln -sf $(VIEWS_SDC) $(VIEWS_HOME)/$*/6_final.sdc
	ln -sf $(VIEWS_SPEF_$*) $(VIEWS_HOME)/$*/6_final.spef
	$(call logged,$(ORFS) do-generate_abstract CORNERS=$* LAYER_PARASITICS_FILE= \
	  RESULTS_DIR=$(VIEWS_HOME)/$* LOG_DIR=$(VIEWS_HOME)/$*,views-$*)
	cp $(VIEWS_HOME)/$*/mtd_top_$*.lib $@

# Abstract, the same from every session
# write_abstract_lef obstructs every layer that holds wiring over the whole
# block, TopMetal1 too, where the only shapes are the supply straps that are
# the block's pins. The TopMetal1 obstruction is left out, so that the pins
# stay open to the chip's grid; the obstructions on Metal1 to Metal5 remain.
$(VIEWS_LEF): $(FINAL_RESULTS)/mtd_top_typ.lib
	awk '/^  OBS/ {obs = 1} /^  END$$/ {obs = 0; skip = 0} obs && /LAYER/ {skip = /TopMetal1/} !skip' \
	  $(VIEWS_HOME)/typ/mtd_top.lef > $@
	awk '/^  OBS/,/^  END$$/' $@ | grep -c 'LAYER Metal[1-5] ;' | grep -qx 5
	! awk '/^  OBS/,/^  END$$/' $@ | grep -q TopMetal

# Constraints by mode
$(FINAL_RESULTS)/mtd_top_shift.sdc: constraints/shift.sdc
	cp $< $@

$(FINAL_RESULTS)/mtd_top_func.sdc: constraints/func.sdc $(VIEWS_OVERRIDES)
	$(VIEWS_FUNC) > $@

# Liberty view against flat timing at the slow corner
# The setup and hold arcs are written for an undriven input and match the flat
# timing to the view's rounding, and the clock-to-output arcs are read from
# their load tables as the chip's timing reads them. On eco-3 every arc agreed
# within 0.5 ps. The tolerance leaves room for the tables' interpolation on
# other databases and stays far under the 0.18 to 0.25 ns that a driving cell
# left in the SDC puts into the arcs.
VIEWS_COMPARE_LIB ?= $(FINAL_RESULTS)/mtd_top_slow.lib
VIEWS_TOLERANCE ?= 0.020
VIEWS_INPUTS = s_axis_tvalid s_axis_tdata[0] m_axis_tready
VIEWS_OUTPUTS = s_axis_tready m_axis_tvalid m_axis_tdata[0]
VIEWS_COMPARE = VIEWS_CORNER=slow VIEWS_DB=$(FINAL_DB) VIEWS_SDC=$(VIEWS_SDC) VIEWS_SPEF=$(VIEWS_SPEF_slow) \
	VIEWS_TOLERANCE=$(VIEWS_TOLERANCE) VIEWS_INPUTS='$(VIEWS_INPUTS)' VIEWS_OUTPUTS='$(VIEWS_OUTPUTS)' \
	$(ORFS) run LOG_DIR=$(VIEWS_HOME) RUN_SCRIPT=$(CURDIR)/flow/scripts/views_compare.tcl

views-compare: $(VIEWS_SDC) $(FINAL_RESULTS)/mtd_top_slow.lib
	$(call logged,VIEWS_LIB=$(VIEWS_COMPARE_LIB) $(VIEWS_COMPARE) RUN_LOG_NAME_STEM=views_compare,views-compare)

# The comparison on a copy of the slow view with the setup of s_axis_tvalid's
# rising edge 30 ps later, which must fail on that arc alone
VIEWS_SPOILED = $(VIEWS_HOME)/mtd_top_slow_spoiled.lib

test-views-compare: $(VIEWS_SDC) $(FINAL_RESULTS)/mtd_top_slow.lib
	awk '/pin\("s_axis_tvalid"\)/ {port = 1} \
	  port && /timing_type : setup_rising/ {arc = 1} \
	  arc && /rise_constraint/ {rise = 1} \
	  rise && !done && /values\(/ {split($$0, part, "\""); $$0 = part[1] "\"" sprintf("%.5f", part[2] + 0.030) "\"" part[3]; done = 1} \
	  {print}' $(FINAL_RESULTS)/mtd_top_slow.lib > $(VIEWS_SPOILED)
	diff $(FINAL_RESULTS)/mtd_top_slow.lib $(VIEWS_SPOILED) | grep -c '^>' | grep -qx 1
	if VIEWS_LIB=$(VIEWS_SPOILED) $(VIEWS_COMPARE) RUN_LOG_NAME_STEM=views_compare_bad > $(VIEWS_HOME)/compare_bad.log 2>&1; then \
	  echo "FAIL: the comparison passes the spoiled view (see $(VIEWS_HOME)/compare_bad.log)"; exit 1; \
	fi
	grep 'FAIL$$' $(VIEWS_HOME)/compare_bad.log | grep -c . | grep -qx 1
	grep -q '^s_axis_tvalid  *setup rise .*FAIL$$' $(VIEWS_HOME)/compare_bad.log
	echo "The comparison fails on the spoiled view, on s_axis_tvalid's setup alone, as it should"

# The late change, an ECO on the base revision
include eco/late_change.mk

# Hand-off views of the late revision
LATE_VIEWS = FINAL_RESULTS=$(LATE_RESULTS) FINAL_DB=$(LATE_RESULTS)/6_final.odb FINAL_SPEF=$(LATE_RESULTS)/6_final.spef \
	FINAL_GDS=$(LATE_RESULTS)/6_final.gds VIEWS_HOME=$(LATE_WORK_HOME)/views VIEWS_OVERRIDES=eco/func.sdc

.PHONY: views-late views-compare-late
views-late:
	$(MAKE) views $(LATE_VIEWS)

views-compare-late:
	$(MAKE) views-compare $(LATE_VIEWS)
