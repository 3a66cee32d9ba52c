# mtd_top on ihp-sg13g2, for OpenROAD-flow-scripts

export DESIGN_NAME = mtd_top
export DESIGN_NICKNAME = mtd_top
export PLATFORM = ihp-sg13g2

export PROJECT_HOME := $(abspath $(dir $(DESIGN_CONFIG))..)
export FLOW_SCRIPTS = $(PROJECT_HOME)/flow/scripts

# Sources
export VERILOG_FILES ?= $(addprefix $(PROJECT_HOME)/,$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_HOME)/design.json))
export SDC_FILE = $(PROJECT_HOME)/flow/mtd_top.sdc
# SDC_FILE is gone by the tree stage, so the hooks read this one
export TIMING_CONSTRAINTS = $(SDC_FILE)
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/load_timing.tcl

# Corners and macros
SRAMS = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/gds/$(sram).gds)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export ADDITIONAL_TYP_LIBS = $(ADDITIONAL_LIBS)
# The timing corners read copies of the SRAM views with a usable A_DOUT
# capacitance limit, made by the project's Makefile
export SRAM_LIB_DIR ?= $(WORK_HOME)/sram_lib
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_LIB_DIR)/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_LIB_DIR)/$(sram)_fast_1p32V_m55C.lib)
# Sign-off times the slow corner at max RC and the fast one at min RC, whose
# SPEF files carry these capacitance units (run signoff-eco3)
export RC_CORNER_SCALES = slow 1.12 fast 0.88

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 6944
export REMOVE_ABC_BUFFERS = 1

# Floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/die_size.tcl
export CORE_UTILIZATION_TARGET = 47
# Core of the frozen netlist (commit 63484b2) at 47%, the specification's
# outline
export FROZEN_CORE = 2731.68 1708.56
export CORE_ASPECT = 1.6
export DIE_MARGIN = 10
export MAKE_TRACKS = $(FLOW_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl
export PIN_ORDER_DIR = $(PROJECT_HOME)/flow/pins
export NORTH_PIN_LAYER = Metal2
export WEST_PIN_LAYER = Metal3
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/pins.tcl
export MACRO_PLACE_HALO = 60 60
export MACRO_CHANNEL = 100
export MACRO_CORRIDOR = 40
# Gap at the back-to-back joints that hold no corridor (flow/scripts/stack.tcl)
export MACRO_JOINT = 2.0
export STACK_CLEARANCE = 350
export CENTER_BAND = 900
# Rows along each SRAM pin edge for its capture flops, ties, clock buffers
# and hold padding; the rest of each channel is blocked
export CHANNEL_PIN_ROWS = 4
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/channel_cells.tcl

# Placement
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/post_global_place.tcl
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl
# Repair buffers that land in the blocked channels go to the mouths too
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/channel_evacuate.tcl
export PLACE_REPAIR_TNS = 30
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export SETUP_SLACK_MARGIN = 0.0
export HOLD_SLACK_MARGIN = 0.05

# Clock tree
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/channel_open.tcl
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
# The tree builder picked sg13g2_buf_16 for every buffer when left to
# itself, 3,019 of them and 10% of the cell area in run eco-3. Leaves of
# eight sinks take sg13g2_buf_4: the tree area fell from 110,836 to 85,103
# um2 with the same slack and clock slew (runs cts-9 and cts-9b). A leaf of
# the reg_clk tree spanned 664 um and gave 230 ps of clock slew, so clusters
# are held to 200 um. CTS_ARGS replaces the settings above, so they are
# repeated here.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers $(CTS_BUF_DISTANCE) \
  -sink_clustering_size $(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter 200 \
  -sink_clustering_buffer sg13g2_buf_4 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
# Leaf clock nets are split into groups within this half-perimeter (um)
export CLOCK_SPLIT_REACH = 300

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_adjust.tcl
# With the channels cleared of logic, global routing was free of overflow at
# 0.65, 0.5 and 0.15, with Metal2 and Metal3 using 45% and 47% of the tracks
# left (run grt-9c). The sign-off command's closing notes give these figures
# as halving detailed routing on this kit; at 0.2, 0.2 and 0.1 it was free
# as well (run grt-9b).
export ROUTING_LAYER_ADJUSTMENTS ?= Metal2 0.65 Metal3 0.5 Metal4-Metal5 0.15
# The run goes on to write its database and congestion report when overflow
# is left, so that it can be judged
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 10 -verbose -allow_congestion
# Detailed routing stops after 30 passes, so that a run that does not
# converge ends with its markers in a bounded time
export DETAILED_ROUTE_END_ITERATION = 30
# ECO on the routed database ahead of fill: stream-flop clock leaves moved
# up, capture flops onto a clock leaf of their own channel, stray diodes
# home, buffers for SRAM pin groups, slow SRAM pins and far scan loads of
# corridor nets, setup and hold repair on extracted parasitics, then
# incremental routing with the edge corridors' nets kept as routed (run
# eco-20). The hold margin is the
# flow's, since 0.03 ns left -0.013 ns at sign-off's fast corner (run
# signoff-1). After it the channels' gap blockages go, so that fill reaches
# every gap between channel cells.
export PRE_FILLCELL_TCL = $(FLOW_SCRIPTS)/pre_fill.tcl
# A second round repairs on the first round's routed parasitics: in the
# clean rebuild, coupling to rerouted neighbours took a read-FIFO path from
# +0.263 to -0.130 ns, a net that the first round never touched (runs eco-25
# and so-eco25)
export ECO_ROUNDS ?= 2
export ECO_SETUP_MARGIN ?= 0.0
export ECO_HOLD_MARGIN ?= 0.05
# The stream tap judges its lead on its own slow-corner estimate, which read
# 0.026 ns early against sign-off's slow extraction, and at fast the stream
# flops stood 0.016 ns later against the mean than at slow: with a lead of
# 0.03 they were clocked 0.005 ns after the mean at fast (run rel-4), so the
# lead covers both with 0.04 ns to spare
export ECO_STREAM_LEAD ?= 0.08
# SRAM clocks that lead the register mean by more than ECO_SRAM_LEAD_MAX at
# slow get a delay stage: the clock buffer becomes the one of
# ECO_SRAM_DELAY_CELLS that brings the lead nearest ECO_SRAM_LEAD, and a
# copy of the buffer drives the SRAM. The
# trigger stays 0.10 ns inside the clock report's 0.8 ns edge for the
# difference between the ECO's extraction and sign-off's. The target lies
# 0.10 ns above the plan's "about 0.5 ns" because the later SRAM clock
# costs input hold at fast: at 0.60 ns engine 1's first sample macro
# already read -0.053 ns before repair (probe-27)
export ECO_SRAM_LEAD_MAX ?= 0.70
export ECO_SRAM_LEAD ?= 0.60
export ECO_SRAM_DELAY_CELLS ?= sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
# A capture flop moves only to a clock leaf whose arrival lies within this
# of its own, so that its paths change by no more
export ECO_CLOCK_MOVE_SKEW ?= 0.06
export ECO_HOLD_CORRIDORS ?= 1
# SRAM pins: nets with more SRAM pins than the fanout limit get a buffer for
# each group of up to 8 in the channel, and each SRAM input pin over this
# slew with the extracted wires (sign-off's limit is 0.595 ns at slow) gets
# a buffer beside it, since design repair judges those detours from
# placement and left them (run signoff-6)
export ECO_MACRO_FANOUT ?= 8
export ECO_MACRO_PIN_SLEW ?= 0.50
# Corridor nets over this load (pF, the flops' 0.3 less the repair's 30%
# margin) whose scan loads lie farther than this (um) from the driver get a
# buffer for those scan loads (u_engine0.u_acs.metric[32], run signoff-6)
export ECO_SCAN_BRANCH_CAP ?= 0.21
export ECO_SCAN_BRANCH_REACH ?= 300
# Cells that the ECO's legalization moves farther than this (um), the
# strays taken out of the channels among them, have their nets unwired
# before its global route (run eco-23: 573 and 42 um for the two strays,
# 16 um at most for any other cell)
export ECO_FAR_MOVE ?= 20
export ECO_CAP_MARGIN ?= 30
export ECO_SLEW_MARGIN ?= 30

# Finishing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export SKIP_REPORT_METRICS ?= 0
export NUM_CORES ?= 8
