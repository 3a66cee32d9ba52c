# Wire parasitics and derates, after each stage loads its design
source $::env(PLATFORM_DIR)/setRC.tcl

# Wire capacitance by corner
# Sign-off reads the slow corner at max RC and the fast corner at min RC
# (RC_CORNER_SCALES), so the estimates of every stage scale the platform's
# capacitance the same way.
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_lines [split [read $rc_file] \n]
close $rc_file
foreach {corner scale} $::env(RC_CORNER_SCALES) {
    set matched 0
    foreach line $rc_lines {
        if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer ohms farads]} {
            set_layer_rc -corner $corner -layer $layer -resistance $ohms -capacitance [expr {$farads * $scale}]
        } elseif {[regexp {^set_wire_rc (-signal|-clock) -resistance (\S+) -capacitance (\S+)} $line -> kind ohms farads]} {
            set_wire_rc -corner $corner $kind -resistance $ohms -capacitance [expr {$farads * $scale}]
        } else {
            continue
        }
        incr matched
    }
    if {!$matched} {
        error "no wire parasitics read from $::env(PLATFORM_DIR)/setRC.tcl"
    }
}

# write_sdc leaves set_timing_derate out of the stage SDC files, so the
# derates of the constraint files are set again here.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
