# A copy of the placed database with one pin on the south edge, one SRAM
# turned so that its pins face away from the channel, one SRAM moved up
# against the macro above its back-to-back joint, and a gate behind a read
# port's capture flop moved into the channel beside it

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

set macro [lindex [engine_macros 0] 6]
set flop [[lindex [[[$macro findITerm {A_DOUT[0]}] getNet] getITerms] 0] getInst]
if {$flop eq $macro} {
    set flop [[lindex [[[$macro findITerm {A_DOUT[0]}] getNet] getITerms] 1] getInst]
}
set gate ""
set nets [list [[$flop findITerm Q] getNet]]
while {$gate eq "" && [llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $flop || [$iterm isOutputSignal] || [[$inst getMaster] isSequential]} continue
        if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal]} { lappend nets [$out getNet] }
            }
        } else {
            set gate $inst
            break
        }
    }
}
if {$gate eq ""} { error "no gate behind [$flop getName]" }
set box [$flop getBBox]
$gate setLocation [expr {[$box xMax] + 480}] [$box yMin]
$gate setPlacementStatus FIRM

write_db $::env(BAD_DB)
