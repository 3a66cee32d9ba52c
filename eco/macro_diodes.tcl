# Antenna diodes at the SRAMs' pins
# check_antennas judges a net from the LEF, where an SRAM pin is a gate with
# a little metal and a standard cell's output a driver that guards the whole
# net. In the GDS the gates behind an SRAM input join the net only through
# the macro's own wiring, up to the pin on Metal2, and the drivers behind an
# SRAM output join it only from that metal up; the kit's rule counts a
# driver or diode only from the metal that joins it. The SRAM pin nets then
# broke the rule in the GDS while check_antennas passed: ratios of 234 and
# 229 on Metal3 against 200 at two A_ADDR pins of the sample SRAMs. So every
# SRAM input gets an sg13g2_antennanp beside it, and so does every gate that
# an SRAM output drives, which guards each such net from Metal1 up whatever
# its route.

# The input pins that need a diode: each SRAM input on a signal net, and each
# standard-cell input on a net that an SRAM output drives (diodes aside)
proc macro_diode_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            if {[$iterm isInputSignal]} {
                lappend pins $iterm
            } elseif {[$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    if {$load eq $iterm || ![$load isInputSignal]} continue
                    set master [[$load getInst] getMaster]
                    if {[$master isBlock] || [$master getType] eq "CORE_ANTENNACELL"} continue
                    lappend pins $load
                }
            }
        }
    }
    return $pins
}

proc macro_diode_pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# A diode named PREFIX_N on each pin's net, placed at the pin: under an SRAM
# pin in the row along the macro's pin edge, or on the gate's own cell, for
# detailed_placement to legalize. Returns {name {diode iterm}} for each.
proc macro_diodes_add {pins prefix} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set width [$master getWidth]
    set height [$master getHeight]
    set diodes {}
    set n 0
    foreach iterm $pins {
        set name ${prefix}_$n
        incr n
        if {[$block findInst $name] ne "NULL"} { error "macro diodes: $name exists already" }
        set diode [odb::dbInst_create $block $master $name]
        [$diode findITerm A] connect [$iterm getNet]
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            set pin [$iterm getBBox]
            set edge [$inst getBBox]
            set x [expr {([$pin xMin] + [$pin xMax]) / 2 - $width / 2}]
            set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
            if {$y - [$edge yMin] < [$edge yMax] - $y} {
                set y [expr {[$edge yMin] - $height}]
            } else {
                set y [$edge yMax]
            }
            $diode setLocation $x $y
        } else {
            $diode setLocation {*}[$inst getLocation]
        }
        $diode setPlacementStatus PLACED
        dict set diodes $name [list $diode $iterm]
    }
    return $diodes
}

# Distance in um from each legalized diode's centre to its pin's centre, one
# line a diode in FILE; returns the largest and the count over LIMIT um
proc macro_diodes_report {diodes file limit} {
    set out [open $file w]
    set worst 0.0
    set far 0
    dict for {name entry} $diodes {
        lassign $entry diode iterm
        set box [$diode getBBox]
        set pin [$iterm getBBox]
        set distance [ord::dbu_to_microns [expr {
            abs(([$box xMin] + [$box xMax]) / 2 - ([$pin xMin] + [$pin xMax]) / 2)
            + abs(([$box yMin] + [$box yMax]) / 2 - ([$pin yMin] + [$pin yMax]) / 2)}]]
        puts $out [format "%-16s %8.2f um  %s" $name $distance [macro_diode_pin_name $iterm]]
        if {$distance > $worst} { set worst $distance }
        if {$distance > $limit} { incr far }
    }
    close $out
    return [list $worst $far]
}
