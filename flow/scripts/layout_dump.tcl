# Outline, blockages, macros, cells by unit and pins of a database, one line each, for layout_picture.py
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_DUMP) w]

set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set core [$block getCoreArea]
puts $out "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"

# Blockages inside an SRAM channel, and the other keep-outs
source [file join [file dirname [info script]] stack.tcl]
set channels [concat [engine_channels 0] [engine_channels 1]]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set blockage_kind keepout
    foreach channel $channels {
        lassign $channel x1 y1 x2 y2
        if {[microns [$box yMin]] >= $y1 - 0.01 && [microns [$box yMax]] <= $y2 + 0.01
            && [microns [$box xMin]] < $x2 && [microns [$box xMax]] > $x1} {
            set blockage_kind channel
        }
    }
    puts $out "blockage $blockage_kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Cells added by the flow, by master and by the names that its tools give
proc flow_kind {inst} {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_tie* $master]} { return tie }
    if {[string match sg13g2_antenna* $master]} { return diode }
    if {[regexp {^(clkbuf_|clkload|delaybuf_|clock_split_)} $name]} { return clock }
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { return clock }
        }
    }
    if {[regexp {^(place|wire|fanout|load_slew|max_cap|max_length|rebuffer|split|clone|gain)[0-9]+$} $name]} {
        return repair
    }
    if {[regexp {^hold[0-9]+$} $name]} { return hold }
    if {[regexp {^(input|output)[0-9]+$} $name]} { return port }
    return ""
}

# Registers, clock gates and macros take the unit in their name
set queue {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set kind($inst) [flow_kind $inst]
    if {$kind($inst) ne ""} continue
    if {![$master isBlock] && ![regexp {^sg13g2_(s?df|dl[hl]|s?lgcp)} [$master getName]]} continue
    if {[regexp {^u_engine[0-9]+\.u_[a-z_]+|^u_[a-z_]+} [$inst getName] name]} {
        set unit($inst) $name
        lappend queue $inst
    }
}

# Every other cell takes the unit of the nearest register or macro that it
# drives, found by a breadth-first search backwards from all of them at once.
# Clock nets are not followed, since every register on a tree would claim the
# cells upstream of its clock pin.
for {set index 0} {$index < [llength $queue]} {incr index} {
    set load [lindex $queue $index]
    foreach iterm [$load getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
        foreach driver [$net getITerms] {
            set inst [$driver getInst]
            if {![$driver isOutputSignal] || [info exists unit($inst)]} continue
            set unit($inst) $unit($load)
            lappend queue $inst
        }
    }
}

foreach inst [$block getInsts] {
    if {![info exists kind($inst)]} continue
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        puts $out "macro [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        continue
    }
    set label $kind($inst)
    if {$label eq ""} { set label [expr {[info exists unit($inst)] ? $unit($inst) : "none"}] }
    puts $out "cell $label [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        puts $out "pin [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}
close $out
