# Floorplan and scan checks on a placed database, with a message for each miss
# CHECK_DB names the database, by default the flow's 3_place.odb.

set project [expr {[info exists ::env(PROJECT_HOME)] ? $::env(PROJECT_HOME) : [file normalize [file join [file dirname [info script]] .. ..]]}]
set work [expr {[info exists ::env(WORK_HOME)] ? $::env(WORK_HOME) : [file join $project build flow]}]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : [file join $work results ihp-sg13g2 mtd_top base 3_place.odb]}]

# Flow settings
set settings {}
set file [open [file join $project flow config.mk]]
foreach line [split [read $file] \n] {
    if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> name value]} { dict set settings $name [string trim $value] }
}
close $file

set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "FAIL: $message"
}
proc pass {message} {
    puts "ok: $message"
}

foreach {name expected} {MIN_ROUTING_LAYER Metal2 MAX_ROUTING_LAYER Metal5 NORTH_PIN_LAYER Metal2 WEST_PIN_LAYER Metal3} {
    if {![dict exists $settings $name] || [dict get $settings $name] ne $expected} {
        fail "flow setting $name must be $expected"
    }
}
if {[dict get $settings POST_FLOORPLAN_TCL] ne {$(FLOW_SCRIPTS)/scan_replace.tcl}} {
    fail "scan_replace must run in POST_FLOORPLAN_TCL, ahead of the power grid"
}

read_db $database

# Global placement leaves cells over the keep-outs until legalization, so an
# unlegalized database is legalized here, in memory only, before the checks
if {[info exists ::env(CHECK_LEGALIZE)] && $::env(CHECK_LEGALIZE)} {
    detailed_placement
}
source [file join $project flow scripts stack.tcl]
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set channel [dict get $settings MACRO_CHANNEL]
set halo [lindex [dict get $settings MACRO_PLACE_HALO] 0]
set tolerance 0.01

# Core shape and utilization
set width [microns [$core dx]]
set height [microns [$core dy]]
set aspect [expr {$width / $height}]
if {abs($aspect - [dict get $settings CORE_ASPECT]) > 0.02} {
    fail [format "core aspect %.3f, planned %s with the long edge north" $aspect [dict get $settings CORE_ASPECT]]
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}
set utilization [expr {100 * ($cell_area + $macro_area) / ($width * $height)}]
if {$utilization > 70} { fail [format "utilization %.1f%% is over 70%%" $utilization] }
pass [format "core %.1f x %.1f um, utilization %.1f%% (cells %.0f um2, macros %.0f um2)" \
    $width $height $utilization $cell_area $macro_area]

# Macro stacks
foreach engine {0 1} {
    set macros [engine_macros $engine]
    set previous ""
    set index 0
    foreach inst $macros {
        set box [$inst getBBox]
        set orient [$inst getOrient]
        set upper [expr {$index % 2 == 0}]
        if {$engine == 0} {
            set wanted [expr {$upper ? "R0" : "MX"}]
            set flush [expr {[$box xMin] == [$core xMin]}]
        } else {
            set wanted [expr {$upper ? "MY" : "R180"}]
            set flush [expr {[$box xMax] == [$core xMax]}]
        }
        if {$orient ne $wanted} { fail "[$inst getName] is $orient, planned $wanted so that its pins face the channel" }
        if {!$flush} { fail "[$inst getName] is not flush with the [expr {$engine ? "east" : "west"}] core edge" }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "[$inst getName] is not fixed" }
        if {$previous ne ""} {
            set gap [microns [expr {[[$previous getBBox] yMin] - [$box yMax]}]]
            if {!$upper && abs($gap - $channel) > $tolerance} {
                fail [format "channel above %s is %.2f um, planned %s" [$inst getName] $gap $channel]
            }
            if {$upper && $gap < [dict get $settings MACRO_JOINT] - $tolerance} {
                fail [format "joint above %s is %.2f um, planned at least %s" [$inst getName] $gap \
                    [dict get $settings MACRO_JOINT]]
            }
        }
        set previous $inst
        incr index
    }
    set top [lindex $macros 0]
    set clearance [microns [expr {[$core yMax] - [[$top getBBox] yMax]}]]
    if {$clearance < 0.9 * [dict get $settings STACK_CLEARANCE]} {
        fail [format "engine %d's stack leaves %.0f um above it, planned %s" $engine $clearance [dict get $settings STACK_CLEARANCE]]
    }
}
pass "macro stacks checked"

# Keep-outs
if {![info exists ::env(CHANNEL_PIN_ROWS)]} { set ::env(CHANNEL_PIN_ROWS) [dict get $settings CHANNEL_PIN_ROWS] }
set channels [concat [engine_channels 0] [engine_channels 1]]
proc in_box {box x1 y1 x2 y2} {
    return [expr {[microns [$box xMin]] < $x2 - 0.001 && [microns [$box xMax]] > $x1 + 0.001
                  && [microns [$box yMin]] < $y2 - 0.001 && [microns [$box yMax]] > $y1 + 0.001}]
}
proc channel_of {box} {
    set index 0
    foreach channel $::channels {
        lassign $channel x1 y1 x2 y2
        if {[in_box $box $x1 $y1 $x2 $y2]} { return $index }
        incr index
    }
    return -1
}

# A cell is in the channel that holds its centre, as for channel_contents
proc channel_of_cell {inst} {
    set box [$inst getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set index 0
    foreach channel $::channels {
        lassign $channel x1 y1 x2 y2
        if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} { return $index }
        incr index
    }
    return -1
}

set hard {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    lappend cells $inst
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} {
        fail "soft or partial blockage at [[$blockage getBBox] xMin] [[$blockage getBBox] yMin], planned none"
    } elseif {[channel_of [$blockage getBBox]] < 0} {
        lappend hard $blockage
    }
}
foreach blockage $hard {
    set box [$blockage getBBox]
    foreach inst $cells {
        set cell [$inst getBBox]
        if {[$cell xMin] < [$box xMax] && [$cell xMax] > [$box xMin] && [$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin]} {
            fail "[$inst getName] sits in a macro halo or corridor"
        }
    }
}

# Channels: a hard blockage over the middle, and only the cells of the SRAM
# pins in the pin bands. A cell there drives or loads a pin of the channel's
# macros, or is a buffer, inverter, delay, tie or antenna cell on a net of
# such a cell. No cell in a channel drives a signal net that reaches
# another channel; a net driven from the core, such as the scan enable or a
# clock, may feed several.
set index 0
set channel_cells 0
foreach channel $channels {
    lassign $channel x1 y1 x2 y2 lower upper
    if {[llength [channel_rows $channel $lower]] < $::env(CHANNEL_PIN_ROWS) * 2} {
        fail [format "channel at y %.0f um holds fewer than %d rows" $y1 [expr {$::env(CHANNEL_PIN_ROWS) * 2}]]
        incr index
        continue
    }
    set middle_bottom [lindex [pin_band $channel $lower] 1]
    set middle_top [lindex [pin_band $channel $upper] 0]
    set covered 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[microns [$box xMin]] <= $x1 + 0.01 && [microns [$box xMax]] >= $x2 - 0.01
            && [microns [$box yMin]] <= $middle_bottom + 0.01 && [microns [$box yMax]] >= $middle_top - 0.01} {
            set covered 1
        }
    }
    if {!$covered} { fail [format "channel at y %.0f um has no hard blockage over its middle" $y1] }

    lassign [channel_contents $channel] inside strays
    foreach inst $inside {
        incr channel_cells
        if {$inst in $strays} {
            fail [format "%s (%s) is logic in the channel at y %.0f um" [$inst getName] [[$inst getMaster] getName] $y1]
            continue
        }
        foreach output [$inst getITerms] {
            set net [$output getNet]
            if {![$output isOutputSignal] || $net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} continue
            foreach iterm [$net getITerms] {
                set other [$iterm getInst]
                set elsewhere [channel_of_cell $other]
                if {[[$other getMaster] isBlock]} {
                    set elsewhere [expr {$other in [list $lower $upper] ? $index : -2}]
                }
                if {$elsewhere >= 0 && $elsewhere != $index || $elsewhere == -2} {
                    fail [format "net %s from %s in the channel at y %.0f um reaches %s in another channel" \
                        [$net getName] [$inst getName] $y1 [$other getName]]
                }
            }
        }
    }
    incr index
}
pass "keep-outs checked: [llength $hard] hard outside the channels, $channel_cells cells in [llength $channels] channels"

# Pins
proc read_order {name} {
    set file [open [file join $::project flow pins $name]]
    set pins {}
    foreach line [split [read $file] \n] {
        set line [string trim $line]
        if {$line ne "" && [string index $line 0] ne "#"} { lappend pins $line }
    }
    close $file
    return $pins
}
proc pin_box {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { return {} }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] { return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]] }
    }
    return {}
}
foreach {order edge layer} [list north.order north [dict get $settings NORTH_PIN_LAYER] west.order west [dict get $settings WEST_PIN_LAYER]] {
    set last -1
    foreach name [read_order $order] {
        set box [pin_box $name]
        if {![llength $box]} { fail "pin $name is not placed"; continue }
        lassign $box x1 y1 x2 y2 pin_layer
        if {$edge eq "north"} {
            set on_edge [expr {$y2 == [$die yMax]}]
            set position $x1
        } else {
            set on_edge [expr {$x1 == [$die xMin]}]
            set position $y1
        }
        if {!$on_edge} { fail "pin $name is not on the $edge edge" }
        if {$pin_layer ne $layer} { fail "pin $name is on $pin_layer, planned $layer" }
        if {$position <= $last} { fail "pin $name breaks the order of $order" }
        set last $position
    }
}
pass "pins checked"

# Power grid: supply pins on TopMetal1, nothing on TopMetal2
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set layer [$wire getTechLayer]
            if {$layer ne "NULL" && [$layer getName] eq "TopMetal2"} { fail "[$net getName] has a wire on TopMetal2"; break }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne "TopMetal1"} { fail "supply pin of [$net getName] on [[$box getTechLayer] getName]" }
            }
        }
    }
}
pass "power grid layers checked"

# Scan: every flop a scan flop, chains from scan_in[c] to scan_out[c]
set scan_flops {}
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_df* $master]} { fail "[$inst getName] is a plain flop ($master)" }
    if {[$inst findITerm SCD] ne "NULL"} {
        lappend scan_flops $inst
        if {[[$inst findITerm SCE] getNet] eq "NULL"} { fail "[$inst getName] has no scan enable" }
    }
}
if {![llength $scan_flops]} { fail "no scan flops" }

# Scan inputs and ports that a net reaches through buffers and delay cells
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} { lappend found [list flop $inst] }
            # buffers, and the delay cells that hold repair puts in the chains
            set master [[$inst getMaster] getName]
            if {$pin eq "A" && ([string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master])} {
                lappend nets [[$inst findITerm X] getNet]
            }
        }
    }
    return $found
}

set chained 0
for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set ended 0
    while {$length <= [llength $scan_flops]} {
        set loads [scan_loads $net]
        if {[lsearch -exact $loads [list port "scan_out\[$chain\]"]] >= 0} { set ended 1; break }
        set flops [lsearch -all -inline -index 0 $loads flop]
        if {[llength $flops] != 1} break
        set net [[[lindex $flops 0 1] findITerm Q] getNet]
        incr length
    }
    if {$ended} {
        pass "scan chain $chain: $length flops"
    } else {
        fail "scan chain $chain does not reach scan_out\[$chain\] from scan_in\[$chain\] (stops after $length flops)"
    }
    incr chained $length
}
if {$chained != [llength $scan_flops]} { fail "chains hold $chained of [llength $scan_flops] scan flops" }

if {[llength $failures]} {
    puts "check_floorplan: [llength $failures] failures on $database"
    exit 1
}
puts "check_floorplan: passed on $database"
exit 0
