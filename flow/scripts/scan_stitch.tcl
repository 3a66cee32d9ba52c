# Scan chains by placement: chains 0 to 6 over the clk flops, chain 7 over
# the reg_clk flops, each from scan_in[c] to scan_out[c]

set block [ord::get_db_block]
set core_chains 7
set band [expr {[$block getDbUnitsPerMicron] * 40}]

# Scan flops by clock
set domain {}
foreach clock {clk reg_clk} {
    foreach register [all_registers -edge_triggered -clock [get_clocks $clock]] {
        dict set domain [sta::sta_to_db_inst $register] $clock
    }
}
set core_flops {}
set register_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} continue
    if {![dict exists $domain $inst]} { error "scan flop [$inst getName] has no clock" }
    if {[dict get $domain $inst] eq "clk"} { lappend core_flops $inst } else { lappend register_flops $inst }
}

# SRAM channels as {x1 y1 x2 y2 mouth} in database units
source $::env(FLOW_SCRIPTS)/stack.tcl
set ::channel_boxes {}
foreach engine {0 1} {
    foreach channel [engine_channels $engine] {
        lassign $channel x1 y1 x2 y2
        lappend ::channel_boxes [list [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2] [dbu [expr {$engine == 0 ? $x2 : $x1}]]]
    }
}

proc channel_index {inst} {
    set box [$inst getBBox]
    set index 0
    foreach channel $::channel_boxes {
        lassign $channel x1 y1 x2 y2
        if {[$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMin] >= $y1 && [$box yMax] <= $y2} { return $index }
        incr index
    }
    return -1
}

# A channel's flops of one band, from its mouth out and back, so that the
# chain enters and leaves the channel at the mouth
proc channel_loop {flops mouth} {
    set keyed {}
    foreach inst $flops { lappend keyed [list [expr {abs([[$inst getBBox] xMin] - $mouth)}] $inst] }
    set out {}
    set back {}
    set index 0
    foreach entry [lsort -integer -index 0 $keyed] {
        if {$index % 2} { lappend back [lindex $entry 1] } else { lappend out [lindex $entry 1] }
        incr index
    }
    return [concat $out [lreverse $back]]
}

# North to south in bands, west to east and back in turn, over the core
# flops. Each channel's flops of a band then go in as a loop after the core
# flop nearest its mouth, with two core flops at least between loops, so
# that no scan net joins two channels (the channel rule in the
# specification's Floorplan), even after the chain's end flops are moved.
proc serpentine {flops band} {
    set keyed {}
    set loops {}
    foreach inst $flops {
        set box [$inst getBBox]
        set index [channel_index $inst]
        if {$index >= 0} {
            dict lappend loops [list $index [expr {[$box yMin] / $band}]] $inst
            continue
        }
        set row [expr {-([$box yMin] / $band)}]
        set x [$box xMin]
        if {$row % 2} { set x [expr {-$x}] }
        lappend keyed [list $row $x $inst]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }

    set after {}
    dict for {key members} $loops {
        set mouth [lindex $::channel_boxes [lindex $key 0] 4]
        set y [[[lindex $members 0] getBBox] yMin]
        set best -1
        for {set index 1} {$index < [llength $ordered] - 1} {incr index} {
            if {[dict exists $after [expr {$index - 1}]] || [dict exists $after $index]
                || [dict exists $after [expr {$index + 1}]]} continue
            set box [[lindex $ordered $index] getBBox]
            set distance [expr {abs([$box xMin] - $mouth) + abs([$box yMin] - $y)}]
            if {$best < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
        if {$best < 0} { error "no place in the chain for a loop of [llength $members] channel flops" }
        dict set after $best [channel_loop $members $mouth]
    }
    set chain {}
    set index 0
    foreach inst $ordered {
        lappend chain $inst
        if {[dict exists $after $index]} { set chain [concat $chain [dict get $after $index]] }
        incr index
    }
    return $chain
}

# A chain ends on a flop whose Q drives no port
proc good_end {inst domain} {
    set net [[$inst findITerm Q] getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]]} { return 0 }
    return [expr {![first_stage $inst $domain]}]
}

# A flop whose D comes from a port or from the other clock is the first stage
# of a synchronizer
proc first_stage {inst domain} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} { return 0 }
    if {[llength [$net getBTerms]]} { return 1 }
    set own [dict get $domain $inst]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[dict exists $domain $driver] && [dict get $domain $driver] ne $own} { return 1 }
    }
    return 0
}

# Buffer between a scan port and its chain, at the port's pin
# The ports are unconnected or tied when the placement stage buffers ports,
# so they get none there (sign-off's port_buffers, run signoff-4).
proc port_buffer {port input output} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] "[string map {\[ _ \] ""} $port]_buffer"]
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    set pin [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set core [$block getCoreArea]
    $inst setLocation [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - 10000)}] \
        [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - 10000)}]
    $inst setPlacementStatus PLACED
}

# Index of the flop nearest a port; with a domain, only flops a chain may end on
proc nearest {flops port domain} {
    set pin [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
    set best -1
    set best_distance 0
    set index 0
    foreach inst $flops {
        if {[channel_index $inst] >= 0} {
            incr index
            continue
        }
        set box [$inst getBBox]
        set distance [expr {abs([$box xMin] - [$pin xMin]) + abs([$box yMin] - [$pin yMin])}]
        if {($best < 0 || $distance < $best_distance) && ($domain eq "" || [good_end $inst $domain])} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    return $best
}

# Core flops in vertical strips of equal count, west to east
set keyed {}
foreach inst $core_flops { lappend keyed [list [[$inst getBBox] xMin] $inst] }
set by_x {}
foreach entry [lsort -integer -index 0 $keyed] { lappend by_x [lindex $entry 1] }
set chains {}
set total [llength $by_x]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $total / $core_chains}]
    set last [expr {($chain + 1) * $total / $core_chains - 1}]
    lappend chains [serpentine [lrange $by_x $first $last] $band]
}
lappend chains [serpentine $register_flops $band]

set chain 0
foreach flops $chains {
    # Start and end on the flops nearest the scan ports, whose paths the flow
    # times at the functional period, and never end on a synchronizer's first
    # stage
    set first [nearest $flops "scan_in\[$chain\]" {}]
    set flops [concat [list [lindex $flops $first]] [lreplace $flops $first $first]]
    set last [nearest [lrange $flops 1 end] "scan_out\[$chain\]" $domain]
    if {$last < 0} { error "chain $chain has no flop to end on" }
    incr last
    set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]

    # Start behind the port buffer if the flow has put one on scan_in, or
    # behind one of our own
    set input [$block findBTerm "scan_in\[$chain\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$chain"]
        $input connect $net
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set buffer [[lindex $loads 0] getInst]
        set net [[$buffer findITerm X] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in_$chain"]
            [$buffer findITerm X] connect $net
        }
    } elseif {[llength $loads] == 0} {
        set port_net $net
        set net [odb::dbNet_create $block "scan_in_${chain}_buffered"]
        port_buffer "scan_in\[$chain\]" $port_net $net
    } else {
        error "scan_in\[$chain\] already has [llength $loads] loads"
    }

    foreach inst $flops {
        [$inst findITerm SCD] connect $net
        set output [$inst findITerm Q]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_q_[$inst getId]"]
            $output connect $net
        }
    }

    # The RTL ties scan_out low: the chain takes over the tie's place, at the
    # port buffer's input if there is one
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    set driver ""
    if {$old ne "NULL"} {
        foreach iterm [$old getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
    }
    if {$driver ne "" && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        set pin [$driver findITerm A]
        set old [$pin getNet]
        $pin connect $net
    } else {
        $port disconnect
        set port_net [odb::dbNet_create $block "scan_out_$chain"]
        $port connect $port_net
        port_buffer "scan_out\[$chain\]" $net $port_net
    }
    if {$old ne "NULL" && ![llength [$old getBTerms]]} {
        set ties {}
        set readers 0
        foreach iterm [$old getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} { lappend ties $inst } else { incr readers }
        }
        if {!$readers} {
            foreach inst $ties { odb::dbInst_destroy $inst }
            odb::dbNet_destroy $old
        }
    }
    puts "Scan chain $chain: [llength $flops] flops"
    incr chain
}
