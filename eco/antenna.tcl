# Antenna repair after an ECO's detailed route, shared by the ECO stages on
# the routed database
# The detailed router also reroutes nets that an ECO did not touch, where it
# clears its markers: on the release base it took
# u_engine1.u_reversal.start_a1[1]'s 1,120 um net, which had no diode, up to
# Metal5 and left a ratio of 739 on Metal4 (run rel-4). So the whole design
# is checked after each route, and each gate of a failing net gets a diode
# beside it.

# Nets that check_antennas reports over the rule
proc antenna_failures {file} {
    set block [ord::get_db_block]
    check_antennas -report_file $file
    set failing {}
    set in [open $file]
    while {[gets $in line] >= 0} {
        if {![regexp {^Net: (\S+)} $line -> name]} continue
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "antenna report names an unknown net $name" }
        lappend failing $net
    }
    close $in
    return $failing
}

# Up to three rounds of diodes named PREFIX_N and a reroute of the failing
# nets; the reports are STEM_0.log to STEM_N.log. Returns the rounds run,
# the diodes placed and the nets still over the rule.
proc antenna_rounds {prefix stem route_args} {
    set block [ord::get_db_block]
    set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
    set diodes 0
    set rounds 0
    set failing [antenna_failures ${stem}_0.log]
    while {[llength $failing] && $rounds < 3} {
        foreach net $failing {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set diode [odb::dbInst_create $block $diode_master ${prefix}_$diodes]
                incr diodes
                [$diode findITerm A] connect $net
                $diode setLocation {*}[[$iterm getInst] getLocation]
                $diode setPlacementStatus PLACED
            }
        }
        global_connect
        detailed_placement
        global_route -start_incremental
        foreach net $failing {
            set iterm [lindex [$net getITerms] 0]
            $iterm disconnect
            $iterm connect $net
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        global_route -end_incremental
        detailed_route {*}$route_args
        incr rounds
        set failing [antenna_failures ${stem}_$rounds.log]
    }
    return [list $rounds $diodes [llength $failing]]
}
