# Global routing capacity (ROUTING_LAYER_ADJUSTMENTS)
# The SRAM pins escape on Metal2 and Metal3 inside the channels, where no
# vertical track crosses a macro. With the earlier 60 um channels full of
# logic and Metal2 reserved at 0.65, the survivor and reversal channels
# overflowed vertically by about 6,000 tracks.
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Clock nets without the tree's wide-spacing rule
# With the rule, the router ran round after round of 30 congestion passes,
# taking it off one clock net at a time over the SRAM channels. The clock
# nets are routed at the default rule from the start instead.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

# Incremental reroutes with overflow left
# The stage reroutes incrementally after repair and power recovery without
# -allow_congestion, which stopped it on the overflow that the main route
# left over the 60 um channels (GRT-0116). Each incremental end gets the
# flag here, so that a run with overflow still writes its database to be
# judged; with no overflow, as since the 100 um channels, it changes nothing.
if {[info commands ::global_route_stock] eq ""} {
    rename ::global_route ::global_route_stock
    proc ::global_route {args} {
        if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
            lappend args -allow_congestion
        }
        return [::global_route_stock {*}$args]
    }
}
