# Placement hold, routing, antenna repair, fill and views of the ECO stages
# on the routed database (the drive ECO and the late change)

# Every placed cell whose name is not a key of KEEP_FREE becomes FIRM, so
# that legalization moves only the cells named; returns the held cells,
# which eco_fill releases
proc eco_hold_others {keep_free} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $keep_free [$inst getName]]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus FIRM
            lappend held $inst
        }
    }
    return $held
}

# One global route for the guides of new nets, then the touched nets
# ({name net}), marked by taking a pin off and putting it back, lose their
# wires and are routed again globally. Reports go to STEM_congestion.rpt and
# STEM_congestion_incremental.rpt. Returns the number of nets unwired.
proc eco_global_reroute {touched stem} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    source $::project_home/flow/scripts/route_adjust.tcl
    global_route -congestion_iterations 30 -allow_congestion \
        -congestion_report_file ${stem}_congestion.rpt
    global_route -start_incremental
    mark_for_reroute $touched
    set rewired 0
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rewired
        }
    }
    global_route -end_incremental -congestion_report_file ${stem}_congestion_incremental.rpt
    return $rewired
}

# Detailed route and antenna rounds (diodes PREFIX_N, reports STEM_drc.rpt
# and STEM_antennas*.log); an unrouted net writes STEM_failed.odb and stops
# the stage. Returns the antenna rounds, the diodes and the nets left over
# the rule.
proc eco_detailed_route {stem prefix} {
    set route_args [list -output_drc ${stem}_drc.rpt -verbose 1 \
        -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
    detailed_route {*}$route_args
    set result [antenna_rounds $prefix ${stem}_antennas $route_args]
    check_antennas -report_file ${stem}_antennas.log
    if {![design_is_routed -verbose]} {
        write_db ${stem}_failed.odb
        error "unrouted nets left, see ${stem}_failed.odb"
    }
    return $result
}

# The held cells are released, the fill comes back and the new cells get
# their supply pins
proc eco_fill {held} {
    foreach inst $held { $inst setPlacementStatus PLACED }
    filler_placement $::env(FILL_CELLS)
    check_placement
    global_connect
}

# Final database, netlist and DEF (the caller writes the SDC)
proc eco_write_final {results} {
    write_db $results/6_final.odb
    write_verilog $results/6_final.v -remove_cells [find_physical_only_masters]
    deleteRoutingObstructions
    write_def $results/6_final.def
}

# Extraction of a database in a process of its own, with a copy for each
# corner of RC_CORNER_SCALES (flow/scripts/eco_extract.tcl): the extraction
# rewrites the wires that it reads
proc eco_extract_copies {odb spef} {
    set ::env(ECO_EXTRACT_DB) $odb
    set ::env(ECO_EXTRACT_SPEF) $spef
    exec $::env(OPENROAD_EXE) -no_init -no_splash -exit $::project_home/flow/scripts/eco_extract.tcl \
        >@ stdout 2>@ stderr
}

# Antenna repair after detailed routing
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
