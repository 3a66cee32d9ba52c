# SRAM pin cells in the channels
# Each read port's capture flop, and each tie cell of an SRAM pin or of such
# a flop, is placed in the rows along its macro's pin edge, under its pin,
# and held there through placement, while the rest of every channel stays
# blocked. The placer then keeps the logic behind the capture flops in the
# core, where a net from one channel to the next no longer goes round the
# stack's end (run signoff-3, whose worst paths and slew misses were such
# nets).

source $::env(FLOW_SCRIPTS)/stack.tcl

set block [ord::get_db_block]
set ::site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]

# Row segments and what already stands in them (taps)
set ::segments {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend ::segments [microns [$box yMin]] [list [microns [$box xMin]] [microns [$box xMax]] [$row getOrient]]
}
set taken {}
foreach inst [$block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend taken [microns [$box yMin]] [list [microns [$box xMin]] [microns [$box xMax]]]
}

proc pin_x {iterm} {
    set box [$iterm getBBox]
    return [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# Capture flop of a read pin: the only load of its net, on D
proc capture_flop {iterm} {
    set net [$iterm getNet]
    set loads {}
    foreach other [$net getITerms] {
        if {$other ne $iterm} { lappend loads $other }
    }
    if {[llength $loads] != 1 || [[lindex $loads 0] getMTerm] eq "NULL"
        || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
        error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no lone capture flop"
    }
    return [[lindex $loads 0] getInst]
}

# Tie cell of an input pin that it alone drives
proc pin_tie {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2} { return "" }
    foreach other [$net getITerms] {
        set master [[$other getInst] getMaster]
        if {[string match sg13g2_tie* [$master getName]]} { return [$other getInst] }
    }
    return ""
}

# Leftmost free place at or right of x in a row that fits width, or -1
proc free_place {y x width} {
    set x1 [expr {$x}]
    set moved 1
    while {$moved} {
        set moved 0
        foreach span [dict get $::taken_here $y] {
            lassign $span left right
            if {$x1 < $right - 0.001 && $x1 + $width > $left + 0.001} {
                set x1 $right
                set moved 1
            }
        }
    }
    return $x1
}

# Cells in a row, left to right from their wanted places, on the site grid
proc place_in_row {cells y} {
    foreach entry [lsort -real -index 1 $cells] {
        lassign $entry inst wanted
        set width [microns [[$inst getMaster] getWidth]]
        set done 0
        foreach segment [dict get $::segments $y] {
            lassign $segment left right orient
            if {$wanted + $width < $left || $wanted > $right} continue
            set x [expr {$left + ceil(($wanted - $left) / $::site_width - 0.001) * $::site_width}]
            set x [expr {max($x, $left)}]
            set x [free_place $y $x $width]
            set x [expr {$left + ceil(($x - $left) / $::site_width - 0.001) * $::site_width}]
            if {$x + $width > $right + 0.001} continue
            $inst setOrient $orient
            $inst setLocation [dbu $x] [dbu $y]
            $inst setPlacementStatus FIRM
            dict lappend ::taken_here $y [list $x [expr {$x + $width}]]
            set done 1
            break
        }
        if {!$done} {
            error "no room for [$inst getName] in the row at y $y um"
        }
    }
}

# One driver a channel
# The survivor banks share their write data and mask, so those nets reach
# two channels. Each channel's pins get a buffer of their own, which the
# placer puts at that channel's mouth, and hold padding then stays in one
# channel. The buffers are kept through global placement, which removes
# buffers, and freed after it (post_global_place.tcl). The SRAM clocks are
# left to the tree.
set channel_of_macro {}
set index 0
foreach engine {0 1} {
    foreach channel [engine_channels $engine] {
        lassign $channel x1 y1 x2 y2 lower upper
        dict set channel_of_macro $lower $index
        dict set channel_of_macro $upper $index
        incr index
    }
}
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set split 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    set groups {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[dict exists $channel_of_macro $inst] && [$iterm isInputSignal]
            && ![string match *CLK [[$iterm getMTerm] getName]]} {
            dict lappend groups [dict get $channel_of_macro $inst] $iterm
        }
    }
    if {[dict size $groups] < 2} continue
    dict for {channel pins} $groups {
        set name "channel_split_$split"
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set local [odb::dbNet_create $block "${name}_net"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $local
        foreach iterm $pins {
            $iterm disconnect
            $iterm connect $local
        }
        $buffer setDoNotTouch 1
        incr split
    }
}
puts "channel cells: $split buffers give shared SRAM input nets one driver a channel"

# Cells sorted by place and dealt to two rows in turn
proc alternate {cells} {
    set rows {{} {}}
    set index 0
    foreach entry [lsort -real -index 1 $cells] {
        lset rows [expr {$index % 2}] [concat [lindex $rows [expr {$index % 2}]] [list $entry]]
        incr index
    }
    return $rows
}

# The channel's middle is blocked. In each band, capture flops stand in the
# two rows nearest the pins, alternating by bit, and ties in the next two.
set ::taken_here $taken
set count 0
foreach engine {0 1} {
    foreach channel [engine_channels $engine] {
        lassign $channel x1 y1 x2 y2 lower upper
        odb::dbBlockage_create $block [dbu $x1] [dbu [lindex [pin_band $channel $lower] 1]] \
            [dbu $x2] [dbu [lindex [pin_band $channel $upper] 0]]
        foreach macro [list $lower $upper] {
            set rows [channel_rows $channel $macro]
            if {[llength $rows] < $::env(CHANNEL_PIN_ROWS) || $::env(CHANNEL_PIN_ROWS) < 4} {
                error "[$macro getName] has [llength $rows] channel rows, CHANNEL_PIN_ROWS is $::env(CHANNEL_PIN_ROWS)"
            }
            foreach y [lrange $rows 0 3] { dict lappend ::taken_here $y }

            set flops {}
            set ties {}
            foreach iterm [$macro getITerms] {
                set name [[$iterm getMTerm] getName]
                if {[string match A_DOUT* $name]} {
                    set inst [capture_flop $iterm]
                    lappend flops [list $inst [expr {[pin_x $iterm] - [microns [[$inst getMaster] getWidth]] / 2}]]
                    foreach flop_pin [$inst getITerms] {
                        if {![$flop_pin isInputSignal]} continue
                        set tie [pin_tie $flop_pin]
                        if {$tie ne ""} { lappend ties [list $tie [pin_x $iterm]] }
                    }
                } elseif {[$iterm isInputSignal]} {
                    set inst [pin_tie $iterm]
                    if {$inst ne ""} {
                        lappend ties [list $inst [expr {[pin_x $iterm] - [microns [[$inst getMaster] getWidth]] / 2}]]
                    }
                }
            }

            lassign [alternate $flops] near next
            place_in_row $near [lindex $rows 0]
            place_in_row $next [lindex $rows 1]
            lassign [alternate $ties] near next
            place_in_row $near [lindex $rows 2]
            place_in_row $next [lindex $rows 3]
            incr count [expr {[llength $flops] + [llength $ties]}]

            puts [format "channel cells: %-60s %3d capture flops, %3d ties" [$macro getName] [llength $flops] [llength $ties]]
        }
    }
}
puts "channel cells: $count placed and held for global placement"

# The rest of the bands' rows is blocked until the clock tree
# (channel_open.tcl), so that legalization puts no other cell there
block_channel_gaps
