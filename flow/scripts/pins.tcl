# Block pins in the committed order: streams on the north edge, register
# port, clocks, resets and test on the west edge

source $::env(FLOW_SCRIPTS)/stack.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set north [read_pin_order [file join $::env(PIN_ORDER_DIR) north.order]]
set west [read_pin_order [file join $::env(PIN_ORDER_DIR) west.order]]

# Every port exactly once
set listed [concat $north $west]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set count [llength [lsearch -all -exact $listed $name]]
    if {$count != 1} { error "port $name appears $count times in the pin order files" }
}
foreach name $listed {
    if {[$block findBTerm $name] eq "NULL"} { error "pin order names $name, which is no port" }
}

# Center band between the stacks
set band_left [microns [$core xMin]]
set band_right [microns [$core xMax]]
set stack_top 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[engine_of [$inst getName]] == 0} {
        set band_left [expr {max($band_left, [microns [$box xMax]])}]
        set stack_top [expr {max($stack_top, [microns [$box yMax]])}]
    } else {
        set band_right [expr {min($band_right, [microns [$box xMin]])}]
    }
}

set track_x 0.48
set track_y 0.42
set north_pitch [expr {4 * $track_x}]
set west_pitch [expr {6 * $track_y}]

proc place_row {pins first pitch layer edge} {
    set die [[ord::get_db_block] getDieArea]
    set position $first
    foreach pin $pins {
        if {$edge eq "north"} {
            place_pin -pin_name $pin -layer $layer -location [list $position [microns [$die yMax]]] \
                -pin_size {0.2 1.0} -force_to_die_boundary
        } else {
            place_pin -pin_name $pin -layer $layer -location [list [microns [$die xMin]] $position] \
                -pin_size {1.0 0.2} -force_to_die_boundary
        }
        set position [expr {$position + $pitch}]
    }
}

proc snap {value pitch} {
    return [expr {round($value / $pitch) * $pitch}]
}

# North: the sample stream over the middle of the band, above the ingest, and
# the decided bits at the band's east end, above the output merge
set inputs [lsearch -all -inline -glob $north s_axis_*]
set outputs [lsearch -all -inline -glob $north m_axis_*]
if {[llength $inputs] + [llength $outputs] != [llength $north]} {
    error "north.order may hold only s_axis_* and m_axis_* pins"
}
set input_span [expr {([llength $inputs] - 1) * $north_pitch}]
set output_span [expr {([llength $outputs] - 1) * $north_pitch}]
set input_first [snap [expr {($band_left + $band_right) / 2 - $input_span / 2}] $track_x]
set output_first [snap [expr {$band_right - 40.0 - $output_span}] $track_x]
if {$output_first < $input_first + $input_span + 20.0} {
    error "the center band is too narrow for both streams"
}
place_row $inputs $input_first $north_pitch $::env(NORTH_PIN_LAYER) north
place_row $outputs $output_first $north_pitch $::env(NORTH_PIN_LAYER) north

# West: the group centered between engine 0's stack and the north edge
set west_span [expr {([llength $west] - 1) * $west_pitch}]
set free_bottom [expr {$stack_top + [lindex $::env(MACRO_PLACE_HALO) 1]}]
set free_top [microns [$core yMax]]
if {$free_top - $free_bottom < $west_span} {
    error "the west edge above the stack is too short for [llength $west] pins"
}
set west_first [snap [expr {($free_bottom + $free_top) / 2 - $west_span / 2}] $track_y]
place_row $west $west_first $west_pitch $::env(WEST_PIN_LAYER) west
puts [format "Pins: sample stream from x %.2f, decided bits from x %.2f, west group from y %.2f" \
    $input_first $output_first $west_first]
