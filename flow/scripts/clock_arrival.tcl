# Clock arrivals on the built tree, shared by the SRAM clock tap (tree stage)
# and the ECO's stream-flop tap and SRAM clock-lead step

# Latest rising arrival at a pin given as an odb iterm
proc ::clock_arrival_at {iterm} {
    return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# The iterm that drives a net, or "" if a port or nothing does
proc ::clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Mean arrival of clk at the register clock pins, clock gates and SRAMs left
# out
proc ::register_mean_arrival {} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock clk -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match sg13g2_slgcp* $master] || [string match RM_IHPSG13_* $master]} continue
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    return [expr {$sum / $count}]
}

# The SRAM macros of the block
proc ::srams {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} { lappend found $inst }
    }
    return $found
}
