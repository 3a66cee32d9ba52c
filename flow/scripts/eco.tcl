# ECO stage on the routed database, sourced ahead of fill (PRE_FILLCELL_TCL)
#
# The fill stage loads 5_2_route.odb, the detailed-routed database, and this
# script repairs what is left there: timing is read from extracted
# parasitics, setup and hold misses are repaired by sizing and buffering,
# the new and changed cells are legalized, the nets of every cell that was
# added, resized or moved lose their wires, and the design is routed again
# incrementally. 5_2_route.odb itself is never rewritten, so the stage can
# be run again (make steps STEPS="do-5_3_fillcell ...").
#
# ECO_ROUNDS = 0 turns the stage off. reports/5_eco.rpt gets the slack
# before and after each round.

set ::eco_scripts [file dirname [file normalize [info script]]]
source $::eco_scripts/reroute.tcl
source $::eco_scripts/clock_arrival.tcl
source $::eco_scripts/stack.tcl

proc eco_report {file title} {
    set worst_setup [worst_slack -max]
    set worst_hold [worst_slack -min]
    set tns [total_negative_slack -max]
    set line [format "%-28s setup WNS %8.3f ns  TNS %10.3f ns  hold WNS %8.3f ns" \
        $title $worst_setup $tns $worst_hold]
    puts "ECO: $line"
    puts $file $line
}

# Parasitics of a database on disk, extracted in a process of its own (see
# eco_extract.tcl), one file a corner. The resizer estimates the nets that it
# changes from placement (from global routes it fails on nets that detailed
# routing has already wired, RSZ-0074); every other net keeps its extracted
# parasitics.
proc eco_extract {odb} {
    set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
    set ::env(ECO_EXTRACT_DB) $odb
    set ::env(ECO_EXTRACT_SPEF) $::env(RESULTS_DIR)/5_eco.spef
    exec $openroad -no_init -no_splash -exit $::eco_scripts/eco_extract.tcl \
        >@ stdout 2>@ stderr
    eco_read_spef
}

proc eco_read_spef {} {
    estimate_parasitics -placement
    foreach {corner scale} $::env(RC_CORNER_SCALES) {
        read_spef -corner $corner $::env(RESULTS_DIR)/5_eco_$corner.spef
    }
}

# What an ECO may change on a cell: its master, place, orientation and the
# net on each pin (pin swaps change only the last)
proc eco_cell_state {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] $pins]
}

proc eco_snapshot {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [eco_cell_state $inst]
    }
    return $cells
}

# Decided-bit stream flops no later than the register mean
# The plan clocks the flops of the output stream no later than the mean
# register arrival. The tree builder does not know them, so any that
# arrive later than ECO_STREAM_LEAD before the mean is moved up its clock
# buffer chain, one buffer at a time, while the net above has room under
# the fanout limit of 8.
proc eco_stream_tap {report} {
    set block [ord::get_db_block]
    set mean [::register_mean_arrival]
    set target [expr {$mean - $::env(ECO_STREAM_LEAD)}]

    set flops {}
    if {[llength [get_ports -quiet m_axis_tvalid]] == 0} {
        puts $report "stream flops: the block has no m_axis port, nothing to move"
        return
    }
    foreach cell [get_fanin -to [get_ports {m_axis_tdata[*] m_axis_tid[*] m_axis_tlast m_axis_tvalid}] \
                      -startpoints_only -only_cells -flat] {
        lappend flops [get_full_name $cell]
    }
    foreach cell [get_fanout -from [get_ports m_axis_tready] -endpoints_only -only_cells -flat] {
        lappend flops [get_full_name $cell]
    }
    set moved 0
    set late 0
    foreach name [lsort -unique $flops] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set pin [$inst findITerm CLK]
        if {$pin eq "NULL"} continue
        set net [$pin getNet]
        set arrival [::clock_arrival_at $pin]
        if {$arrival <= $target} continue
        incr late
        set driver [::clock_driver $net]
        if {$driver eq ""} continue
        set stage [expr {$arrival - [::clock_arrival_at $driver]}]
        set choice $net
        while {$arrival > $target} {
            set buffer [$driver getInst]
            if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} break
            set upstream [[$buffer findITerm A] getNet]
            set upstream_driver [::clock_driver $upstream]
            if {$upstream_driver eq ""} break
            if {[llength [$upstream getITerms]] >= 9} break
            set arrival [expr {[::clock_arrival_at $upstream_driver] + $stage}]
            set choice $upstream
            set driver $upstream_driver
        }
        if {$choice ne $net} {
            $pin disconnect
            $pin connect $choice
            incr moved
        }
    }
    puts $report [format "stream flops: register mean %.3f ns, %d of %d later than %.3f ns, %d moved up their clock chain" \
        $mean $late [llength [lsort -unique $flops]] $target $moved]
}

# Cells that the round has not changed are locked while it legalizes, so
# that only new, resized and stray cells move: legalizing everything moved
# the drivers of 5,678 nets by a few sites, all of which lost their wires,
# and the reroute of three long SRAM input nets ended with shorts to the
# SRAMs' supply pins on Metal4 after 30 passes (run eco-12)
# Cells in or across the channels stay free, since with them locked too,
# resized capture flops and the repair's wire buffers in a channel found no
# site (DPL-0036 on 13 cells in the next try), and cells straddling a mouth
# stayed under the gaps' blockages (DPL-0004 on 37 cells in the try after).
proc eco_legalize {before} {
    set channels [concat [engine_channels 0] [engine_channels 1]]
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        if {![dict exists $before $name]} continue
        if {[dict get $before $name] ne [eco_cell_state $inst]} continue
        set box [$inst getBBox]
        set free 0
        foreach channel $channels {
            lassign $channel x1 y1 x2 y2
            if {[microns [$box xMin]] < $x2 && [microns [$box xMax]] > $x1
                && [microns [$box yMin]] < $y2 && [microns [$box yMax]] > $y1} { set free 1 }
        }
        if {$free} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    close_channels
    foreach inst $locked {
        if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }
}

proc eco_round {round report} {
    set block [ord::get_db_block]
    set before [eco_snapshot]

    # Buffering and sizing come before the incremental global route: with it
    # open, the resizer builds its trees from the global routes, which the
    # wired nets no longer match (RSZ-0074). The incremental route does not
    # know the nets that they add, so a full global route follows them.
    if {$round == 1} {
        eco_stream_tap $report
        # the moved clock pins leave the estimates behind (EST-0104)
        eco_read_spef
    }
    # Slew and capacitance by buffering and sizing, setup by sizing and pin
    # swaps. The fill stage has no SETUP_SLACK_MARGIN or HOLD_SLACK_MARGIN,
    # so the margins have names of their own. The resizer judges each net
    # that it repairs from placement, which reads below sign-off's slow
    # corner (capacitance times 1.12, and the routed detours): with no margin
    # it left 87 capacitance and 47 slew misses (run signoff-2), so slew and
    # capacitance are repaired with margins.
    repair_design -verbose -cap_margin $::env(ECO_CAP_MARGIN) -slew_margin $::env(ECO_SLEW_MARGIN)
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence "sizeup,swap" \
        -repair_tns 100 -verbose
    eco_legalize $before
    set_routing_layers -signal Metal2-Metal5
    source $::eco_scripts/route_adjust.tcl
    global_route -congestion_iterations 30 -allow_congestion \
        -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_full_$round.rpt

    # Hold by inserted buffers, which the incremental route follows
    global_route -start_incremental
    eco_read_spef
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
    eco_legalize $before
    check_placement

    # Nets of each added, resized, moved or pin-swapped cell lose their wires
    set touched {}
    set changed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name]} {
            if {[dict get $before $name] eq [eco_cell_state $inst]} continue
            incr changed
            # the nets it was on before, which lost a pin
            foreach {mterm old} [lindex [dict get $before $name] end] {
                set net [$block findNet $old]
                if {$old ne "" && $net ne "NULL" && ![$net isSpecial]} { dict set touched $old $net }
            }
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            dict set touched [$net getName] $net
        }
    }
    # The router cannot read back its own jogs at the block's pins
    # (DRT-1010, non-orthogonal wire), so the nets on the pins are routed
    # again in every round
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
    set removed 0
    foreach name [dict keys $before] {
        if {[$block findInst $name] eq "NULL"} { incr removed }
    }
    mark_for_reroute $touched
    set rewired 0
    set listing [open $::env(REPORTS_DIR)/5_eco_nets_$round.txt w]
    puts $listing [join [lsort [dict keys $touched]] "\n"]
    close $listing
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rewired
        }
    }
    puts $report [format "round %d: %d cells added, %d changed, %d removed, %d nets rerouted" \
        $round [expr {[llength [$block getInsts]] - [dict size $before] + $removed}] $changed $removed $rewired]

    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$round.rpt

    set args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc_$round.rpt -verbose 1]
    if {[env_var_exists_and_non_empty OR_SEED]} { lappend args -or_seed $::env(OR_SEED) }
    if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
        lappend args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
    }
    detailed_route {*}$args
    # Rerouted long nets can break the antenna rule again (four did in run
    # eco-1): diodes and another detailed route, as the routing stage does
    # A round that clears no net ends the loop: in the routing stage of the
    # second pass, two nets kept their violations through the last two of
    # its five rounds of diodes and rerouting (run drt-3).
    set antenna_rounds 0
    set left [check_antennas]
    while {$left > 0 && $antenna_rounds < 5} {
        repair_antennas
        detailed_route {*}$args
        incr antenna_rounds
        set now [check_antennas]
        if {$now >= $left} {
            set left $now
            break
        }
        set left $now
    }
    puts $report "round $round: $antenna_rounds antenna repair rounds, $left nets left over the antenna rule"
    check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas_$round.log
    if {![design_is_routed -verbose]} {
        write_db $::env(RESULTS_DIR)/5_eco_failed.odb
        error "ECO round $round left unrouted nets"
    }
}

set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 1}]
if {$rounds > 0} {
    set report [open $::env(REPORTS_DIR)/5_eco.rpt w]
    set_propagated_clock [all_clocks]
    if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
        set_dont_use $::env(DONT_USE_CELLS)
    }
    eco_extract $::env(RESULTS_DIR)/5_2_route.odb
    eco_report $report "routed, before the ECO"
    for {set round 1} {$round <= $rounds} {incr round} {
        if {$round > 1 && [worst_slack -max] >= 0 && [worst_slack -min] >= 0} {
            puts $report "round $round: no setup or hold miss left, nothing changed"
            break
        }
        eco_round $round $report
        set round_db $::env(RESULTS_DIR)/5_eco_$round.odb
        write_db $round_db
        eco_extract $round_db
        eco_report $report "after round $round"
    }
    close $report
}

