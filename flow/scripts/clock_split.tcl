# Clock nets split after the tree
# The tree builder left two leaf buffers of a gated clock driving 16 sinks
# against the kit's fanout limit of 8, and leaf nets whose sinks lie up to
# 850 um apart, which gave 237 ps of clock slew at the survivor banks' capture
# flops against the 150 ps of the constraints (run signoff-1). Each clock net
# that a buffer drives is cut into groups of at most 8 sinks within a box of
# CLOCK_SPLIT_REACH um half-perimeter on leaf nets (fanout alone on trunks). The group nearest the buffer keeps it;
# each other group gets a copy of the buffer at its centre, driven in parallel
# from the same net, so that its sinks keep the same number of stages. Nets
# whose load count then passes 8 are split in the next round.

set ::clock_split_fanout 8
set ::clock_split_reach [expr {[info exists ::env(CLOCK_SPLIT_REACH)] ? $::env(CLOCK_SPLIT_REACH) : 200}]

proc ::clock_split_center {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Mean place of a group of sinks, each {iterm x y}
proc ::clock_split_group_center {group} {
    set sx 0
    set sy 0
    foreach sink $group {
        set sx [expr {$sx + [lindex $sink 1]}]
        set sy [expr {$sy + [lindex $sink 2]}]
    }
    return [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
}

# Groups of sinks, each a list of {iterm x y}, halved at the median of the
# longer side until each meets the fanout and the reach
proc ::clock_split_groups {sinks reach} {
    set xs {}
    set ys {}
    foreach sink $sinks {
        lappend xs [lindex $sink 1]
        lappend ys [lindex $sink 2]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set dx [expr {[lindex $xs end] - [lindex $xs 0]}]
    set dy [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {[llength $sinks] <= $::clock_split_fanout && $dx + $dy <= $reach} {
        return [list $sinks]
    }
    if {[llength $sinks] < 2} {
        return [list $sinks]
    }
    set index [expr {$dx >= $dy ? 1 : 2}]
    set sorted [lsort -integer -index $index $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [::clock_split_groups [lrange $sorted 0 [expr {$half - 1}]] $reach] \
        [::clock_split_groups [lrange $sorted $half end] $reach]]
}

set block [ord::get_db_block]
set added 0
set split_nets 0
set ::clock_split_moved 0
for {set round 1} {$round <= 4} {incr round} {
    set changed 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        if {[llength [$net getBTerms]] > 0} continue
        set driver ""
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                lassign [::clock_split_center $iterm] x y
                lappend sinks [list $iterm $x $y]
            }
        }
        if {$driver eq "" || [llength $sinks] == 0} continue
        set buffer [$driver getInst]
        set master [$buffer getMaster]
        if {![string match sg13g2_buf_* [$master getName]]} continue
        # The reach binds leaf nets only: trunks and the SRAMs' delay chains
        # are long by design
        set leaf 1
        foreach sink $sinks {
            set sink_master [[[lindex $sink 0] getInst] getMaster]
            if {[$sink_master isBlock] || [string match sg13g2_buf_* [$sink_master getName]]} { set leaf 0 }
        }
        set reach [expr {$leaf ? $::clock_split_reach * [$block getDbUnitsPerMicron] : 1e12}]
        set groups [::clock_split_groups $sinks $reach]

        # A leaf buffer left far from its one group of sinks moves to them:
        # the tree left a reg_clk buffer 640 um from the six flops it alone
        # drives, with 230 ps of clock slew at them (run cts-10)
        if {[llength $groups] == 1 && $leaf && [llength $sinks]} {
            lassign [::clock_split_center $driver] bx by
            lassign [::clock_split_group_center $sinks] cx cy
            if {abs($cx - $bx) + abs($cy - $by) > $reach / 2} {
                $buffer setLocation [expr {round($cx)}] [expr {round($cy)}]
                incr ::clock_split_moved
            }
        }
        if {[llength $groups] < 2} continue

        # The group nearest the buffer keeps it
        lassign [::clock_split_center $driver] bx by
        set best 0
        set best_distance ""
        set centres {}
        foreach group $groups {
            lassign [::clock_split_group_center $group] cx cy
            lappend centres [list $cx $cy]
            set distance [expr {abs($cx - $bx) + abs($cy - $by)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best [expr {[llength $centres] - 1}]
                set best_distance $distance
            }
        }
        set input [[$buffer findITerm A] getNet]
        set index 0
        foreach group $groups centre $centres {
            if {$index != $best} {
                incr added
                set name "clock_split_${added}"
                set copy [odb::dbInst_create $block $master $name]
                set width [$master getWidth]
                set height [$master getHeight]
                $copy setLocation [expr {[lindex $centre 0] - $width / 2}] [expr {[lindex $centre 1] - $height / 2}]
                $copy setPlacementStatus PLACED
                set leaf [odb::dbNet_create $block "${name}_net"]
                $leaf setSigType CLOCK
                [$copy findITerm A] connect $input
                [$copy findITerm X] connect $leaf
                foreach sink $group {
                    set iterm [lindex $sink 0]
                    $iterm disconnect
                    $iterm connect $leaf
                }
            }
            incr index
        }
        incr split_nets
        set changed 1
    }
    if {!$changed} break
}
global_connect
puts "Clock split: $split_nets nets split, $added buffers added, $::clock_split_moved leaf buffers moved to their sinks (reach $::clock_split_reach um)"
