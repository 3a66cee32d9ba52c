# Drive ECO on the routed base: each driver that sign-off's modes find over
# its capacitance limit at the slow corner gets the next drive strength of
# its cell, and only its nets lose their wires and are routed again (the
# detailed router may still move a neighbouring wire)
# The shift mode times scan_en, and two sg13g2_buf_1 of its tree drove over
# their 300 fF at slow with maximum RC (312.2 and 305.1 fF, runs so-rel7 and
# so-late-rel7). The flow's design repair had judged those nets from its
# own view and left them, so the stage reads the routed database's
# extraction, as sign-off does.

set ::project_home [file normalize [file join [file dirname [info script]] ..]]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports
set report [open $reports/drive.rpt w]
fconfigure $report -buffering line

source $::project_home/flow/scripts/reroute.tcl
source $::project_home/eco/eco_route.tcl

# The capacitance check of each mode, each a process of its own, since one
# session holds one set of constraints
proc drive_over {odb spef stem} {
    set over {}
    foreach mode {func shift} {
        set ::env(CAP_DB) $odb
        set ::env(CAP_SPEF) $spef
        set ::env(CAP_SDC) $::project_home/constraints/$mode.sdc
        set ::env(CAP_OUT) ${stem}_$mode.txt
        exec $::env(OPENROAD_EXE) -no_init -no_splash -exit $::project_home/eco/capacitance.tcl \
            >@ stdout 2>@ stderr
        set in [open ${stem}_$mode.txt]
        while {[gets $in line] >= 0} {
            lassign $line pin limit cap
            puts $::report [format "  %-6s %-40s %8.2f fF against %8.2f fF" $mode $pin $cap $limit]
            dict set over $pin [list $limit $cap]
        }
        close $in
    }
    return $over
}

eco_extract_copies $::env(DRIVE_BASE_DB) $results/drive_base.spef
puts $report "base: drivers over their capacitance limit at slow (maximum RC)"
set over [drive_over $::env(DRIVE_BASE_DB) $results/drive_base_slow.spef $reports/drive_base]

# Views
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(DRIVE_BASE_DB)
source $::env(FLOW_HOME)/scripts/util.tcl
source $::env(FLOW_HOME)/scripts/deleteRoutingObstructions.tcl
source $::project_home/flow/scripts/stack.tcl
set block [ord::get_db_block]

# Next drive strength of each driver's cell family
set sized {}
dict for {pin entry} $over {
    set inst [$block findInst [file dirname $pin]]
    if {$inst eq "NULL"} { error "drive: no cell for the pin $pin" }
    if {[dict exists $sized [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^(sg13g2_(?:buf|inv))_(\d+)$} $master -> family size]} {
        error "drive: $pin is over its limit on $master, which this stage does not size"
    }
    set next 0
    foreach cell [get_lib_cells ${family}_*] {
        if {[regexp "^${family}_(\\d+)\$" [get_name $cell] -> other] && $other > $size
            && ($next == 0 || $other < $next)} { set next $other }
    }
    if {!$next} { error "drive: $pin is over its limit on $master, the largest of its family" }
    dict set sized [$inst getName] [list $inst $master ${family}_$next]
}

if {![dict size $sized]} {
    puts $report "drive: no driver over its capacitance limit, the base goes through unchanged"
} else {
    # Fill goes, so that the wider cells find room, and comes back after the
    # routing
    remove_fillers
    set touched {}
    dict for {name entry} $sized {
        lassign $entry inst from to
        $inst swapMaster [[ord::get_db] findMaster $to]
        lassign [$inst getLocation] x y
        puts $report [format "drive: %s %s -> %s at (%.2f, %.2f) um" $name $from $to [microns $x] [microns $y]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
    }

    # Only the resized cells move: every other cell is held until the fill
    # is back
    set held [eco_hold_others $sized]
    set before {}
    dict for {name entry} $sized { dict set before $name [[lindex $entry 0] getLocation] }
    detailed_placement
    check_placement
    dict for {name entry} $sized {
        lassign [dict get $before $name] x0 y0
        lassign [[lindex $entry 0] getLocation] x y
        puts $report [format "drive: %s legalized at (%.2f, %.2f) um, moved %.2f um" $name \
            [microns $x] [microns $y] [expr {[microns [expr {abs($x - $x0) + abs($y - $y0)}]]}]]
    }

    # Routing, as in the late change: a global route for the guides, then
    # the touched nets lose their wires and are routed again
    set rewired [eco_global_reroute $touched $reports/drive]
    puts $report "routing: [dict size $touched] nets touched ([join [dict keys $touched] {, }]), $rewired lost their wires"
    lassign [eco_detailed_route $reports/drive drive_antenna] rounds diodes failing
    puts $report "routing: $rounds antenna rounds, $diodes diodes, $failing nets over the antenna rule"
    eco_fill $held
}

# Views
# The flow's constraints go with the database, as from the base
file copy -force [file rootname $::env(DRIVE_BASE_DB)].sdc $results/6_final.sdc
eco_write_final $results

# The result's extraction, as the late change and the hand-off views read
# it, and the check again
eco_extract_copies $results/6_final.odb $results/6_final.spef
puts $report "result: drivers over their capacitance limit at slow (maximum RC)"
set left [drive_over $results/6_final.odb $results/6_final_slow.spef $reports/drive_result]
puts $report "drive: [dict size $sized] drivers sized, [dict size $left] pins over their limit after"
close $report
if {[dict size $left]} {
    error "the drive ECO left [dict size $left] pins over their capacitance limit"
}
