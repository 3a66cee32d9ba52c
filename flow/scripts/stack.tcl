# SRAM stacks of the two engines, shared by the floorplan scripts

set ::sample_master RM_IHPSG13_1P_256x48_c2_bm_bist
set ::survivor_master RM_IHPSG13_1P_256x64_c2_bm_bist
set ::reversal_master RM_IHPSG13_1P_64x64_c2_bm_bist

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

# Stack height with its channels and the corridor
proc stack_height {macros channel corridor} {
    set height $corridor
    foreach pair [stack_pairs $macros] {
        lassign $pair lower upper
        set height [expr {$height + [master_height $lower] + $channel + [master_height $upper]}]
    }
    return $height
}

# Offsets of each macro's south edge above the stack's base, as {inst offset},
# the channels as {bottom top}, and the corridor as {bottom top}. The corridor
# opens at the back-to-back joint nearest the middle of the core.
proc stack_plan {macros channel corridor base middle} {
    set joints {}
    set offset 0.0
    set pairs [stack_pairs $macros]
    foreach pair [lrange $pairs 0 end-1] {
        lassign $pair lower upper
        set offset [expr {$offset + [master_height $lower] + $channel + [master_height $upper]}]
        lappend joints $offset
    }
    set corridor_joint [lindex $joints 0]
    foreach joint $joints {
        if {abs($base + $joint - $middle) < abs($base + $corridor_joint - $middle)} {
            set corridor_joint $joint
        }
    }

    set placed {}
    set channels {}
    set offset 0.0
    foreach pair $pairs {
        if {abs($offset - $corridor_joint) < 1e-6} {
            set corridor_span [list $offset [expr {$offset + $corridor}]]
            set offset [expr {$offset + $corridor}]
        }
        lassign $pair lower upper
        lappend placed [list $lower $offset]
        set offset [expr {$offset + [master_height $lower]}]
        lappend channels [list $offset [expr {$offset + $channel}]]
        set offset [expr {$offset + $channel}]
        lappend placed [list $upper $offset]
        set offset [expr {$offset + [master_height $upper]}]
    }
    return [list $placed $channels $corridor_span]
}
