# Late change on the routed base: the decided-bit stream moves to the middle
# of the east edge, through engine 1's corridor

set ::project_home [file normalize [file join [file dirname [info script]] ..]]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# Views
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(LATE_BASE_DB)
source $::env(FLOW_HOME)/scripts/util.tcl
source $::env(FLOW_HOME)/scripts/deleteRoutingObstructions.tcl
source $::project_home/eco/corridor.tcl
source $::project_home/flow/scripts/reroute.tcl
source $::project_home/eco/eco_route.tcl
set block [ord::get_db_block]

# Fill goes, so that the new cells and antenna diodes find room, and comes
# back once the routing is done
remove_fillers

# Base state of every cell
proc cell_state {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend pins [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] $pins]
}
set base {}
foreach inst [$block getInsts] {
    dict set base [$inst getName] [cell_state $inst]
}

# Pins
lassign [engine_corridor 1] corridor_bottom corridor_top mouth
set placed [place_east_pins [read_pin_order $::project_home/flow/pins/east.order] \
    $corridor_bottom $corridor_top $::env(EAST_PIN_LAYER)]

# Constraints of the change
source $::project_home/flow/scripts/load_timing.tcl
set ::clock_tree_built 1
read_sdc $::project_home/eco/func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(DONT_USE_CELLS)]} { set_dont_use $::env(DONT_USE_CELLS) }
estimate_parasitics -placement

set report [open $reports/late_change.rpt w]
fconfigure $report -buffering line
proc stream_slack {report title} {
    puts $report $title
    foreach {label from to} [list \
        "m_axis outputs" {} [get_ports {m_axis_tdata[*] m_axis_tid[*] m_axis_tlast m_axis_tvalid}] \
        "m_axis_tready" [get_ports m_axis_tready] {} \
        "s_axis inputs" [get_ports {s_axis_tdata[*] s_axis_tid[*] s_axis_tlast s_axis_tvalid}] {} \
        "s_axis_tready" {} [get_ports s_axis_tready]] {
        set through [expr {[llength $from] ? [list -from $from] : [list -to $to]}]
        foreach corner {slow fast} {
            set setup [get_property [lindex [find_timing_paths -path_delay max -corner $corner {*}$through] 0] slack]
            set hold [get_property [lindex [find_timing_paths -path_delay min -corner $corner {*}$through] 0] slack]
            puts $report [format "  %-16s %-5s setup %7.3f ns  hold %7.3f ns" $label $corner $setup $hold]
        }
    }
}
puts $report [format "corridor y %.2f to %.2f um, west end x %.2f um" $corridor_bottom $corridor_top $mouth]
puts $report [format "east pins from y %.2f (%s) to y %.2f (%s)" \
    [lindex $placed 1] [lindex $placed 0] [lindex $placed end] [lindex $placed end-1]]
stream_slack $report "pins moved, before repair (placement parasitics)"

# Repeaters and port buffers
set repeaters [corridor_buffers $placed $mouth sg13g2_buf_8 sg13g2_buf_4]
seat_repeaters $repeaters $corridor_bottom $corridor_top $mouth

# Repair of the stream alone
# Every cell and net outside the stream's cone is held, so that the repair
# cannot reach the engines, whose own misses belong to the base.
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
dict for {name cell} [stream_cone] {
    unset_dont_touch $cell
    unset_dont_touch [get_nets -of_objects $cell]
}
estimate_parasitics -placement
repair_design -verbose -cap_margin 30 -slew_margin 30
repair_timing -setup -setup_margin $::env(LATE_SETUP_MARGIN) -skip_buffer_removal -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.05 -verbose
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
seat_repeaters $repeaters $corridor_bottom $corridor_top $mouth
estimate_parasitics -placement
stream_slack $report "after repair (placement parasitics)"

# Changed cells
set changed {}
set changed_names {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $base $name] && [lindex [dict get $base $name] 0] eq [[$inst getMaster] getName]} continue
    lappend changed $inst
    dict set changed_names $name 1
}

# Legalize the changed cells alone
# Every other cell is held in place until the fill is back, so that neither
# this legalization nor the one behind the antenna repair can move it.
set held [eco_hold_others $changed_names]
detailed_placement
check_placement

# A repeater outside the corridor's rows would take its wire over the
# macros, where the SRAM grid's Metal5 straps and Metal4 pins leave no room
# for the drop into the corridor.
foreach name $repeaters {
    set box [[$block findInst $name] getBBox]
    if {[microns [$box yMin]] < $corridor_bottom || [microns [$box yMax]] > $corridor_top} {
        error [format "repeater %s landed at y %.2f um, outside the corridor" $name [microns [$box yMin]]]
    }
}

# Change count against the base
set added 0
set resized 0
set moved 0
foreach inst $changed {
    set name [$inst getName]
    if {![dict exists $base $name]} {
        incr added
    } else {
        incr resized
    }
}
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base $name]} continue
    set state [cell_state $inst]
    set before [dict get $base $name]
    if {$state eq $before} continue
    if {[lrange $state 0 0] eq [lrange $before 0 0] && [lrange $state 1 3] ne [lrange $before 1 3]} { incr moved }
    foreach net_name [lindex $before end] {
        set net [$block findNet $net_name]
        if {$net_name ne "" && $net ne "NULL" && ![$net isSpecial]} { dict set touched $net_name $net }
    }
}
set removed 0
foreach name [dict keys $base] {
    if {[$block findInst $name] eq "NULL"} { incr removed }
}
set standard 0
dict for {name state} $base {
    set master [[ord::get_db] findMaster [lindex $state 0]]
    if {[$master getType] eq "CORE"} { incr standard }
}
puts $report [format "cells: %d added, %d resized, %d moved, %d removed of %d standard cells (%.3f%%)" \
    $added $resized $moved $removed $standard [expr {100.0 * ($added + $resized + $moved + $removed) / $standard}]]

# Nets that lose their wires
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
}

# Routing
# As in the base's ECO stage: one global route for the guides of the new
# nets, then the touched nets, marked by taking a pin off and putting it
# back, lose their wires and are routed again.
set rewired [eco_global_reroute $touched $reports/late]
puts $report "routing: [dict size $touched] nets touched, $rewired lost their wires"

# Detailed route and antenna repair of every net over the rule
lassign [eco_detailed_route $reports/late late_antenna] antenna_rounds diodes failing
puts $report "routing: $antenna_rounds antenna rounds, $diodes diodes, $failing nets over the antenna rule"

# Fill, and the supply pins of the new cells
eco_fill $held

# Views
write_sdc -no_timestamp $results/6_final.sdc
eco_write_final $results

# Timing on extracted parasitics
# The base's extraction script scales each corner's copy as sign-off reads
# it. The port budgets keep the reference register that was chosen from the
# estimates, so these figures can differ from sign-off's by that register's
# distance from the extracted mean.
eco_extract_copies $results/6_final.odb $results/6_final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $results/6_final_$corner.spef
}
stream_slack $report "routed (extracted parasitics)"
puts $report [format "design: setup WNS %.3f ns, hold WNS %.3f ns" [worst_slack -max] [worst_slack -min]]
close $report
