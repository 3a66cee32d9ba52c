# Wire parasitics and derates, after each stage loads its design
# write_sdc leaves set_timing_derate out of the stage SDC files, so the
# derates of the constraint files are set again here.
source $::env(PLATFORM_DIR)/setRC.tcl
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
