# Cells left in the channels
# Global placement leaves some cells inside the blocked channels, drawn to
# the capture flops there, up to 744 um from the mouth, and repair puts
# buffers on the capture flops' long nets there. Legalization found no place
# for them (runs place-8b and place-8c). Each goes to the channel's mouth at
# its own height, as is any cell in a halo, joint or the corridor, and
# legalization takes it from there.

source $::env(FLOW_SCRIPTS)/stack.tcl

# Hard blockages, macros and whole channels, which hold no movable cell at
# this point
set block [ord::get_db_block]
set boxes {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} { lappend boxes [$blockage getBBox] }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend boxes [$inst getBBox] }
}
foreach engine {0 1} {
    foreach channel [engine_channels $engine] {
        lassign $channel x1 y1 x2 y2
        lappend boxes [odb::new_Rect [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
    }
}
set middle [expr {([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2}]

# Boxes by bands of 20 um in y, so that each cell looks at few of them
set bin [dbu 20.0]
set binned {}
foreach box $boxes {
    for {set index [expr {[$box yMin] / $bin}]} {$index <= [$box yMax] / $bin} {incr index} {
        dict lappend binned $index $box
    }
}

# Each cell inside one goes toward the core's middle, past its inner edge
set moved 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    if {![dict exists $binned [expr {$y / $bin}]]} continue
    set near [dict get $binned [expr {$y / $bin}]]
    set shifted 1
    set inside 0
    while {$shifted} {
        set shifted 0
        foreach box $near {
            if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
            set x [expr {$x < $middle ? [$box xMax] + [dbu 1.0] + [$cell getDX] / 2 : [$box xMin] - [dbu 1.0] - [$cell getDX] / 2}]
            set shifted 1
            set inside 1
        }
    }
    if {$inside} {
        $inst setLocation [expr {$x - [$cell getDX] / 2}] [$cell yMin]
        incr moved
    }
}
puts "channel cells: $moved cells taken out of blockages and macros toward the core's middle"

# The gaps between the channel cells, blocked anew once the rows hold no
# other cell
block_channel_gaps
