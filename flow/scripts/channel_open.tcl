# Pin bands opened ahead of the clock tree
# The blockages between the channel cells go, while each channel's middle
# stays blocked. The rows along the pin edges then take the tree's local
# clock buffers, the hold padding of the SRAM inputs and the repair buffers
# of their nets, and the capture flops and ties may move again. Opened
# before detailed placement, the bands filled with logic from the crowded
# channel mouths (595 cells, run place-8a).

source $::env(FLOW_SCRIPTS)/stack.tcl

set block [ord::get_db_block]
set opened 0
foreach engine {0 1} {
    foreach channel [engine_channels $engine] {
        lassign $channel x1 y1 x2 y2 lower upper
        set middle_bottom [lindex [pin_band $channel $lower] 1]
        set middle_top [lindex [pin_band $channel $upper] 0]
        set middle 0
        foreach blockage [$block getBlockages] {
            set box [$blockage getBBox]
            set bottom [microns [$box yMin]]
            set top [microns [$box yMax]]
            if {[microns [$box xMax]] <= $x1 || [microns [$box xMin]] >= $x2 || $top <= $y1 || $bottom >= $y2} continue
            if {$bottom <= $middle_bottom + 0.01 && $top >= $middle_top - 0.01} {
                incr middle
            } else {
                odb::dbBlockage_destroy $blockage
                incr opened
            }
        }
        if {$middle != 1} {
            error "channel at y $y1 um has $middle blockages over its middle, expected 1"
        }
    }
}

foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}
puts "channel pin bands opened: $opened blockages between channel cells removed"
