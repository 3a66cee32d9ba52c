# SRAM clocks ahead of the registers
source $::env(FLOW_SCRIPTS)/sram_clock_tap.tcl

# Clock nets over the fanout limit or spread too far
source $::env(FLOW_SCRIPTS)/clock_split.tcl

# Port budgets against the built tree, then timing repair
set ::clock_tree_built 1
set ::test_ports_free 1
source $::env(TIMING_CONSTRAINTS)
estimate_parasitics -placement
repair_timing_helper
detailed_placement

# Channels closed again
source $::env(FLOW_SCRIPTS)/channel_close.tcl
