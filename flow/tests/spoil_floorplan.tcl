# A copy of the placed database with one pin on the south edge, one SRAM
# turned so that its pins face away from the channel, one SRAM moved up
# against the macro above its back-to-back joint, and two gates moved into a
# channel: one behind a read port's capture flop there, one behind a capture
# flop of another channel

read_db $::env(GOOD_DB)
source [file join [file dirname [info script]] .. scripts stack.tcl]

place_pin -pin_name s_axis_tvalid -layer Metal2 -location {1000.0 0.0} -pin_size {0.2 1.0} -force_to_die_boundary

set macro [lindex [engine_macros 0] 1]
set box [$macro getBBox]
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setLocation [$box xMin] [$box yMin]
$macro setPlacementStatus FIRM

set macros [engine_macros 1]
set above [lindex $macros 3]
set macro [lindex $macros 4]
set box [$macro getBBox]
set gap [expr {[[$above getBBox] yMin] - [$box yMax]}]
$macro setPlacementStatus PLACED
$macro setLocation [$box xMin] [expr {[$box yMin] + $gap}]
$macro setPlacementStatus FIRM

# The first gate behind a read port's capture flop, through buffers
proc capture_flop {macro} {
    foreach iterm [[[$macro findITerm {A_DOUT[0]}] getNet] getITerms] {
        if {[$iterm getInst] ne $macro} { return [$iterm getInst] }
    }
    error "no capture flop at [$macro getName]"
}

proc gate_behind {flop} {
    set nets [list [[$flop findITerm Q] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {$inst eq $flop || [$iterm isOutputSignal] || [[$inst getMaster] isSequential]} continue
            if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} { return $inst }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal]} { lappend nets [$out getNet] }
            }
        }
    }
    error "no gate behind [$flop getName]"
}

set flop [capture_flop [lindex [engine_macros 0] 6]]
set box [$flop getBBox]
set gate [gate_behind $flop]
$gate setLocation [expr {[$box xMax] + 480}] [$box yMin]
$gate setPlacementStatus FIRM

# and a gate behind another channel's capture flop moved beside it too
set gate [gate_behind [capture_flop [lindex [engine_macros 0] 2]]]
$gate setLocation [expr {[$box xMax] + 4800}] [$box yMin]
$gate setPlacementStatus FIRM

write_db $::env(BAD_DB)
