# A copy of the placed database with one pin on the south edge, one SRAM
# turned so that its pins face away from the channel, and one SRAM moved up
# against the macro above its back-to-back joint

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

write_db $::env(BAD_DB)
