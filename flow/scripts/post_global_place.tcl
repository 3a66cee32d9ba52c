# After global placement
source $::env(FLOW_SCRIPTS)/channel_evacuate.tcl
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl

# Channel drivers may be sized and moved again
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match channel_split_* [$inst getName]]} {
        $inst setDoNotTouch 0
    }
}
