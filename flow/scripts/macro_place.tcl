# SRAM stacks and their keep-outs

source $::env(FLOW_SCRIPTS)/stack.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
set middle [expr {($core_bottom + $core_top) / 2}]
set channel $::env(MACRO_CHANNEL)
set corridor $::env(MACRO_CORRIDOR)
set halo [lindex $::env(MACRO_PLACE_HALO) 0]

proc hard_blockage {x1 y1 x2 y2} {
    odb::dbBlockage_create [ord::get_db_block] [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
}

# Stacks
# Engine 0 stands on the west edge in R0 and MX, engine 1 on the east edge
# mirrored in MY and R180. Each stack rests on the south edge.
foreach engine {0 1} {
    set macros [engine_macros $engine]
    lassign [stack_plan $macros $channel $corridor $core_bottom $middle] placed channels corridor_span gaps
    set stack_width 0.0

    set index 0
    foreach entry $placed {
        lassign $entry inst offset
        set width [master_width $inst]
        set height [master_height $inst]
        set stack_width [expr {max($stack_width, $width)}]
        set upper [expr {$index % 2}]
        if {$engine == 0} {
            set x $core_left
            set orient [expr {$upper ? "R0" : "MX"}]
        } else {
            set x [expr {$core_right - $width}]
            set orient [expr {$upper ? "MY" : "R180"}]
        }
        set y [expr {$core_bottom + $offset}]
        $inst setOrient $orient
        $inst setLocation [dbu $x] [dbu $y]
        $inst setPlacementStatus FIRM
        puts [format "%-60s %-6s %8.2f %8.2f" [$inst getName] $orient $x $y]

        # Halo on the faces that have no channel: the inner side, and the
        # north face of the top macro
        if {$engine == 0} {
            hard_blockage [expr {$x + $width}] $y [expr {$x + $width + $halo}] [expr {$y + $height}]
        } else {
            hard_blockage [expr {$x - $halo}] $y $x [expr {$y + $height}]
        }
        if {$index == 7} {
            if {$engine == 0} {
                hard_blockage $x [expr {$y + $height}] [expr {$x + $width + $halo}] [expr {$y + $height + $halo}]
            } else {
                hard_blockage [expr {$x - $halo}] [expr {$y + $height}] [expr {$x + $width}] [expr {$y + $height + $halo}]
            }
        }
        incr index
    }

    # The channels are blocked by channel_cells.tcl, around the cells it
    # places there, once the rows next to the macros have been cut

    # The joints' gaps and the corridor hold no cell, out to the halo's
    # edge; the corridor carries wires only
    foreach span [concat $gaps [list $corridor_span]] {
        lassign $span bottom top
        if {$engine == 0} {
            hard_blockage $core_left [expr {$core_bottom + $bottom}] [expr {$core_left + $stack_width + $halo}] \
                [expr {$core_bottom + $top}]
        } else {
            hard_blockage [expr {$core_right - $stack_width - $halo}] [expr {$core_bottom + $bottom}] $core_right \
                [expr {$core_bottom + $top}]
        }
    }
}
