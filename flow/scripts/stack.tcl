# SRAM stacks of the two engines, shared by the floorplan scripts

set ::sample_master RM_IHPSG13_1P_256x48_c2_bm_bist
set ::survivor_master RM_IHPSG13_1P_256x64_c2_bm_bist
set ::reversal_master RM_IHPSG13_1P_64x64_c2_bm_bist

# Ports of a pin order file, one a line, without comments
proc read_pin_order {file} {
    set channel [open $file]
    set pins {}
    foreach line [split [read $channel] \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lappend pins $line
    }
    close $channel
    return $pins
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Engine number of a macro instance, from the first "engine" level of its name
proc engine_of {name} {
    if {![regexp {engine[^0-9./]*([01])} $name -> engine]} {
        error "cannot tell the engine of SRAM instance $name"
    }
    return $engine
}

# The engine's macros from north to south: sample banks, survivor banks, reversal memory
proc engine_macros {engine} {
    set stack {}
    foreach master_name [list $::sample_master $::survivor_master $::reversal_master] {
        set found {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] getName] ne $master_name} continue
            if {[engine_of [$inst getName]] != $engine} continue
            lappend found [list [$inst getName] $inst]
        }
        foreach entry [lsort -index 0 -dictionary $found] {
            lappend stack [lindex $entry 1]
        }
    }
    if {[llength $stack] != 8} {
        error "engine $engine has [llength $stack] SRAMs, expected 8"
    }
    return $stack
}

# Heights of the pairs from south to north, each {lower upper}, in microns.
# In a pair the upper macro is R0 and the lower MX, so both pin edges face
# the channel between them.
proc stack_pairs {macros} {
    set pairs {}
    for {set index 6} {$index >= 0} {incr index -2} {
        set upper [lindex $macros $index]
        set lower [lindex $macros [expr {$index + 1}]]
        lappend pairs [list $lower $upper]
    }
    return $pairs
}

proc master_height {inst} {
    return [microns [[$inst getMaster] getHeight]]
}

proc master_width {inst} {
    return [microns [[$inst getMaster] getWidth]]
}

# Gap at each back-to-back joint that holds no corridor. The kit's SRAM
# layouts draw Metal2 0.025 um and Metal4 pins 0 um from their north edge, so
# abutted macros break the Metal2 and Metal4 spacing rules (run signoff-2);
# 2 um also clears the NWell spacing of 1.8 um and holds no cell row.
proc joint_gap {} {
    return $::env(MACRO_JOINT)
}

# Stack height with its channels, joints and the corridor
proc stack_height {macros channel corridor} {
    set pairs [stack_pairs $macros]
    set height [expr {$corridor + ([llength $pairs] - 2) * [joint_gap]}]
    foreach pair $pairs {
        lassign $pair lower upper
        set height [expr {$height + [master_height $lower] + $channel + [master_height $upper]}]
    }
    return $height
}

# Offsets of each macro's south edge above the stack's base, as {inst offset},
# the channels as {bottom top}, the corridor as {bottom top}, and the other
# joints' gaps as {bottom top}. The corridor opens at the back-to-back joint
# nearest the middle of the core.
proc stack_plan {macros channel corridor base middle} {
    set pairs [stack_pairs $macros]

    # Joint heights with a gap at every joint, to choose the corridor's
    set joints {}
    set offset 0.0
    foreach pair [lrange $pairs 0 end-1] {
        lassign $pair lower upper
        set offset [expr {$offset + [master_height $lower] + $channel + [master_height $upper]}]
        lappend joints $offset
        set offset [expr {$offset + [joint_gap]}]
    }
    set corridor_index 0
    for {set index 1} {$index < [llength $joints]} {incr index} {
        if {abs($base + [lindex $joints $index] - $middle) < abs($base + [lindex $joints $corridor_index] - $middle)} {
            set corridor_index $index
        }
    }

    set placed {}
    set channels {}
    set gaps {}
    set offset 0.0
    set index 0
    foreach pair $pairs {
        if {$index > 0} {
            # the joint below this pair
            if {$index - 1 == $corridor_index} {
                set corridor_span [list $offset [expr {$offset + $corridor}]]
                set offset [expr {$offset + $corridor}]
            } else {
                lappend gaps [list $offset [expr {$offset + [joint_gap]}]]
                set offset [expr {$offset + [joint_gap]}]
            }
        }
        lassign $pair lower upper
        lappend placed [list $lower $offset]
        set offset [expr {$offset + [master_height $lower]}]
        lappend channels [list $offset [expr {$offset + $channel}]]
        set offset [expr {$offset + $channel}]
        lappend placed [list $upper $offset]
        set offset [expr {$offset + [master_height $upper]}]
        incr index
    }
    return [list $placed $channels $corridor_span $gaps]
}

# Channels of an engine's placed stack from south to north, each
# {x1 y1 x2 y2 lower upper} in microns: the space between the facing pin
# edges of a pair, out to the wider macro's inner edge
proc engine_channels {engine} {
    set channels {}
    foreach pair [stack_pairs [engine_macros $engine]] {
        lassign $pair lower upper
        set low [$lower getBBox]
        set high [$upper getBBox]
        lappend channels [list \
            [microns [expr {min([$low xMin], [$high xMin])}]] [microns [$low yMax]] \
            [microns [expr {max([$low xMax], [$high xMax])}]] [microns [$high yMin]] $lower $upper]
    }
    return $channels
}

# Bottom edges of the channel's rows, nearest to a macro's pin edge first,
# in microns
proc channel_rows {channel macro} {
    lassign $channel x1 y1 x2 y2 lower upper
    set found {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set bottom [microns [$box yMin]]
        set top [microns [$box yMax]]
        if {$bottom < $y1 - 0.001 || $top > $y2 + 0.001} continue
        if {[microns [$box xMax]] <= $x1 || [microns [$box xMin]] >= $x2} continue
        lappend found $bottom
    }
    set found [lsort -real -unique $found]
    if {$macro eq $upper} {
        set found [lreverse $found]
    }
    return $found
}

# The CHANNEL_PIN_ROWS rows along a macro's pin edge, out to the edge, as
# {y1 y2} in microns
proc pin_band {channel macro} {
    lassign $channel x1 y1 x2 y2 lower upper
    set rows [lrange [channel_rows $channel $macro] 0 [expr {$::env(CHANNEL_PIN_ROWS) - 1}]]
    set height [microns [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]]
    if {$macro eq $lower} {
        return [list $y1 [expr {[lindex $rows end] + $height}]]
    }
    return [list [lindex $rows end] $y2]
}

# Hard blockages over the gaps between the cells in the rows along the pin
# edges, made anew each time, since repair may resize or add cells there.
# One site is left free beside each cell, and two after the clock tree: with
# the gaps blocked up to the cells, legalization could not place a capture
# flop that an antenna diode abutted (run grt-10), and with one site it could
# not place three reversal capture flops that timing repair had resized at
# global route (run grt-11). A gap of two sites holds no logic cell, one of
# four can, so before the tree, when global placement's cells are still
# being legalized round the channels, the margin stays at one.
proc block_channel_gaps {{margin 1}} {
    set block [ord::get_db_block]
    set site [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
    set height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
    set origin [microns [lindex [[lindex [$block getRows] 0] getOrigin] 0]]
    set made 0
    set fixed {}
    foreach inst [$block getInsts] {
        if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        dict lappend fixed [format %.3f [microns [$box yMin]]] [list [microns [$box xMin]] [microns [$box xMax]]]
    }
    foreach engine {0 1} {
        foreach channel [engine_channels $engine] {
            lassign $channel x1 y1 x2 y2 lower upper
            foreach macro [list $lower $upper] {
                foreach y [lrange [channel_rows $channel $macro] 0 [expr {$::env(CHANNEL_PIN_ROWS) - 1}]] {
                    foreach blockage [$block getBlockages] {
                        set box [$blockage getBBox]
                        if {abs([microns [$box yMin]] - $y) < 0.001 && abs([microns [$box yMax]] - $y - $height) < 0.001
                            && [microns [$box xMin]] >= $x1 - 0.001 && [microns [$box xMax]] <= $x2 + 0.001} {
                            odb::dbBlockage_destroy $blockage
                        }
                    }
                    set spans {}
                    set key [format %.3f $y]
                    foreach span [expr {[dict exists $fixed $key] ? [dict get $fixed $key] : {}}] {
                        lassign $span left right
                        # cells centred outside the channel do not hold its gaps open
                        if {($left + $right) / 2 > $x1 && ($left + $right) / 2 < $x2} { lappend spans $span }
                    }
                    set from [expr {$x1 - $margin * $site}]
                    foreach span [concat [lsort -real -index 0 $spans] [list [list [expr {$x2 + $margin * $site}] $x2]]] {
                        lassign $span left right
                        # on the site grid, since a partly covered site counts as free
                        set start [expr {$from + $margin * $site}]
                        set start [expr {$origin + floor(($start - $origin) / $site + 1e-6) * $site}]
                        set end [expr {$left - $margin * $site}]
                        set end [expr {$origin + ceil(($end - $origin) / $site - 1e-6) * $site}]
                        if {$end - $start >= $site - 0.001} {
                            odb::dbBlockage_create $block [dbu $start] [dbu $y] [dbu $end] [dbu [expr {$y + $height}]]
                            incr made
                        }
                        set from [expr {max($from, $right)}]
                    }
                }
            }
        }
    }
    puts "channel cells: $made gaps between them blocked"
}

# Cells inside a channel, as {inside strays}: the strays are the cells that
# do not belong to its macros' pins. A pin's cell drives or loads a pin of
# the channel's macros, or is a buffer, inverter, delay, tie, antenna or
# clock-gate cell on a net of such a cell.
proc channel_contents {channel} {
    lassign $channel x1 y1 x2 y2 lower upper
    set inside {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
        if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} continue
        set box [$inst getBBox]
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} { dict set inside $inst 1 }
    }
    set adjacent {}
    dict for {inst -} $inside {
        foreach net [signal_nets $inst] {
            foreach iterm [$net getITerms] {
                if {[$iterm getInst] in [list $lower $upper]} { dict set adjacent $inst 1 }
            }
        }
    }
    set grown 1
    while {$grown} {
        set grown 0
        dict for {inst -} $inside {
            if {[dict exists $adjacent $inst] || ![single_input $inst]} continue
            foreach net [signal_nets $inst] {
                foreach iterm [$net getITerms] {
                    if {[dict exists $adjacent [$iterm getInst]]} {
                        dict set adjacent $inst 1
                        set grown 1
                    }
                }
            }
        }
    }
    set strays {}
    dict for {inst -} $inside {
        if {![dict exists $adjacent $inst]} { lappend strays $inst }
    }
    return [list [dict keys $inside] $strays]
}
proc single_input {inst} {
    return [regexp {^sg13g2_(buf|inv|dlygate|dlyb|tie|antenna|slgcp)} [[$inst getMaster] getName]]
}
proc signal_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend nets $net }
    }
    return $nets
}

# Cells that do not belong in a channel go back past its mouth at their own
# height, the gaps are blocked again and the design is legalized, until no
# stray is left. Legalization itself can push a small cell into the four
# free sites between two channel cells (a tie and a gate in run cts-12, 17,
# 7, 5 and 2 cells in four passes of the ECO in run eco-12). Those sat at a
# mouth, in gaps that a core cell straddling the mouth held open, so such
# cells no longer hold a gap open, and strays go 25 um past the mouth, where
# legalizing them pushes fewer cells back in. Strays left after eight passes
# are left to the floorplan check.
proc close_channels {} {
    set row [lindex [[ord::get_db_block] getRows] 0]
    set site [microns [[$row getSite] getWidth]]
    set origin [microns [lindex [$row getOrigin] 0]]
    for {set pass 1} {$pass <= 8} {incr pass} {
        set moved 0
        foreach engine {0 1} {
            foreach channel [engine_channels $engine] {
                lassign $channel x1 y1 x2 y2
                lassign [channel_contents $channel] inside strays
                foreach inst $strays {
                    set box [$inst getBBox]
                    set x [expr {$engine == 0 ? $x2 + 25.0 : $x1 - 25.0 - [microns [$box getDX]]}]
                    set x [expr {$origin + round(($x - $origin) / $site) * $site}]
                    $inst setPlacementStatus PLACED
                    $inst setLocation [dbu $x] [$box yMin]
                    incr moved
                }
            }
        }
        puts "channel cells: $moved strays taken out of the channels"
        block_channel_gaps 2
        detailed_placement
        if {$moved == 0} return
    }
    puts "channel cells: WARNING strays left after [expr {$pass - 1}] passes, for the floorplan check to report"
}

