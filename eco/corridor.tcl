# Engine 1's corridor and the decided-bit stream on the east edge

source [file join $::project_home flow scripts stack.tcl]

# The stack's macros pair up from the south, so every second gap is a
# back-to-back joint, and the corridor is the widest of them. Returns
# {bottom top mouth} in microns, where mouth is the west end of the
# corridor's placement blockage.
proc engine_corridor {engine} {
    set macros {}
    foreach inst [engine_macros $engine] {
        lappend macros [list [microns [[$inst getBBox] yMin]] [microns [[$inst getBBox] yMax]]]
    }
    set macros [lsort -real -index 0 $macros]
    set best {}
    for {set index 1} {$index < [llength $macros] - 1} {incr index 2} {
        set bottom [lindex $macros $index 1]
        set top [lindex $macros [expr {$index + 1}] 0]
        if {![llength $best] || $top - $bottom > [lindex $best 1] - [lindex $best 0]} {
            set best [list $bottom $top]
        }
    }
    lassign $best bottom top

    set block [ord::get_db_block]
    set core_right [[$block getCoreArea] xMax]
    set mouth [microns $core_right]
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[microns [$box yMin]] > $bottom || [microns [$box yMax]] < $top} continue
        if {[$box xMax] != $core_right} continue
        set mouth [expr {min($mouth, [microns [$box xMin]])}]
    }
    return [list $bottom $top $mouth]
}

# Two Metal3 tracks apart, so that all 39 pins fit in the corridor's 40 um.
# Returns {pin y ...} from north to south.
proc place_east_pins {pins bottom top layer} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set track 0.42
    set pitch [expr {2 * $track}]
    set span [expr {([llength $pins] - 1) * $pitch}]
    if {$span > $top - $bottom - 2 * $track} {
        error "[llength $pins] pins at $pitch um need $span um, more than the corridor from $bottom to $top"
    }
    set position [expr {round((($bottom + $top) / 2 + $span / 2) / $track) * $track}]
    set placed {}
    foreach pin $pins {
        if {[$block findBTerm $pin] eq "NULL"} { error "east.order names $pin, which is no port" }
        place_pin -pin_name $pin -layer $layer -location [list [microns [$die xMax]] $position] \
            -pin_size {1.0 0.2} -force_to_die_boundary
        lappend placed $pin $position
        set position [expr {$position - $pitch}]
    }
    return $placed
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
    }
    return $loads
}

# Repeaters at the corridor's west end
# No cell can be placed in the corridor, so each stream wire crosses it from
# one strong repeater at its west end. The port buffers, placed under the old
# north pins, go up to port_cell to drive the run down to the corridor.
# Returns the repeaters' names, the input's first, because its path has the
# least slack and it is given the best site.
proc corridor_buffers {placed mouth repeater_cell port_cell} {
    set block [ord::get_db_block]
    set repeaters {}
    foreach {pin y} $placed {
        set bterm [$block findBTerm $pin]
        insert_buffer -net [[$bterm getNet] getName] -buffer_cell $repeater_cell \
            -location [list [expr {$mouth - 8.0}] $y] -buffer_name corridor
        set net [$bterm getNet]
        if {[$bterm getIoType] eq "INPUT"} {
            set repeater [lindex [net_loads $net] 0]
            set port_buffer [lindex [net_loads [[$repeater findITerm X] getNet]] 0]
            set repeaters [linsert $repeaters 0 [$repeater getName]]
        } else {
            set repeater [net_driver $net]
            set port_buffer [net_driver [[$repeater findITerm A] getNet]]
            lappend repeaters [$repeater getName]
        }
        if {$port_buffer ne "NULL" && [string match sg13g2_buf_* [[$port_buffer getMaster] getName]]} {
            replace_cell [$port_buffer getName] $port_cell
        }
    }
    return $repeaters
}

# Cells that the repair may change: the logic from m_axis_tready to its
# flops and from the output flops to the ports, flops and macros aside.
proc stream_cone {} {
    set cells {}
    set found [get_fanout -from [get_ports m_axis_tready] -only_cells -flat]
    lappend found {*}[get_fanin -to [get_ports {m_axis_tdata[*] m_axis_tid[*] m_axis_tlast m_axis_tvalid}] \
        -only_cells -flat]
    foreach cell $found {
        set inst [sta::sta_to_db_inst $cell]
        if {$inst eq "NULL" || [$inst isBlock] || [[$inst getMaster] isSequential]} continue
        dict set cells [$inst getName] $cell
    }
    return $cells
}

# Sites for the repeaters in the corridor's own rows
# The legalizer takes a crowded cell to the nearest free site, which can be a
# row above or below the corridor, so each repeater is given a free site
# here: in the row nearest its pin that has room, as close to the corridor
# as that row allows.
proc seat_repeaters {repeaters bottom top mouth} {
    set block [ord::get_db_block]
    set reach [dbu 300.0]
    set right [dbu $mouth]
    set left [expr {$right - $reach}]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[microns [$box yMin]] < $bottom || [microns [$box yMax]] > $top} continue
        if {[$box xMin] > $left || [$box xMax] < $right} continue
        lappend rows $row
    }
    if {![llength $rows]} { error "no cell row lies within the corridor's height" }

    set taken {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact $repeaters [$inst getName]] >= 0} continue
        set box [$inst getBBox]
        if {[$box xMax] <= $left || [$box xMin] >= $right} continue
        foreach row $rows {
            set row_box [$row getBBox]
            if {[$box yMax] <= [$row_box yMin] || [$box yMin] >= [$row_box yMax]} continue
            dict lappend taken [$row getName] [list [$box xMin] [$box xMax]]
        }
    }

    foreach name $repeaters {
        set inst [$block findInst $name]
        set width [[$inst getMaster] getWidth]
        set wanted [lindex [$inst getLocation] 1]
        set best {}
        foreach row $rows {
            set row_box [$row getBBox]
            set site [[$row getSite] getWidth]
            set origin [lindex [$row getOrigin] 0]
            set used [expr {[dict exists $taken [$row getName]] ? [dict get $taken [$row getName]] : {}}]
            set x [expr {$origin + (($right - $width - $origin) / $site) * $site}]
            while {$x >= $left} {
                set clash {}
                foreach span $used {
                    if {[lindex $span 0] < $x + $width && [lindex $span 1] > $x} { set clash $span; break }
                }
                if {![llength $clash]} break
                set x [expr {$origin + (([lindex $clash 0] - $width - $origin) / $site) * $site}]
            }
            if {$x < $left} continue
            set cost [expr {($right - $x) + abs([$row_box yMin] - $wanted)}]
            if {![llength $best] || $cost < [lindex $best 0]} { set best [list $cost $row $x] }
        }
        if {![llength $best]} { error "no room for repeater $name within 300 um of the corridor" }
        lassign $best cost row x
        $inst setOrient [$row getOrient]
        $inst setLocation $x [[$row getBBox] yMin]
        $inst setPlacementStatus PLACED
        dict lappend taken [$row getName] [list $x [expr {$x + $width}]]
    }
}
