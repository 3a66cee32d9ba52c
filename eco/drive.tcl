# Drive ECO on the routed base: each driver that sign-off's modes find over
# its capacitance or slew limit at the slow corner gets the next drive
# strength of its cell (or a buffer), an antenna diode goes beside each SRAM input and each gate that
# an SRAM output drives (eco/macro_diodes.tcl), and only the nets of these
# cells lose their wires and are routed again (the detailed router may still
# move a neighbouring wire)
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
source $::project_home/eco/macro_diodes.tcl

# The capacitance and slew checks of each mode (eco/drive_limits.tcl),
# each a process of its own, since one session holds one set of
# constraints. Returns {driver_pin {kind limit value pin}}, one entry for
# each driver.
proc drive_over {odb spef stem} {
    set over {}
    foreach mode {func shift} {
        set ::env(LIMITS_DB) $odb
        set ::env(LIMITS_SPEF) $spef
        set ::env(LIMITS_SDC) $::project_home/constraints/$mode.sdc
        set ::env(LIMITS_OUT) ${stem}_$mode.txt
        exec $::env(OPENROAD_EXE) -no_init -no_splash -exit $::project_home/eco/drive_limits.tcl \
            >@ stdout 2>@ stderr
        set in [open ${stem}_$mode.txt]
        while {[gets $in line] >= 0} {
            lassign $line kind driver limit value pin
            set unit [dict get {capacitance fF slew ns} $kind]
            puts $::report [format "  %-6s %-11s %-40s %8.4f %s against %8.4f %s at %s" \
                $mode $kind $driver $value $unit $limit $unit $pin]
            dict set over $driver [list $kind $limit $value $pin]
        }
        close $in
    }
    return $over
}

eco_extract_copies $::env(DRIVE_BASE_DB) $results/drive_base.spef
puts $report "base: drivers over their capacitance or slew limit at slow (maximum RC)"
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

# What a round does for each driver over its limit: a buffer or inverter
# gets the next drive strength of its family, and any other driver (a delay
# gate has one size) gets an sg13g2_buf_2 beside it, which takes over its
# net. Returns {sized buffered}: {name {inst from to}} and {pin iterm}.
proc drive_plan {over} {
    set block [ord::get_db_block]
    set sized {}
    set buffered {}
    dict for {pin entry} $over {
        # the database keeps a bus bit's brackets escaped
        set inst [$block findInst [file dirname $pin]]
        if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} [file dirname $pin]]] }
        if {$inst eq "NULL"} { error "drive: no cell for the pin $pin" }
        if {[dict exists $sized [$inst getName]]} continue
        set master [[$inst getMaster] getName]
        set next 0
        if {[regexp {^(sg13g2_(?:buf|inv))_(\d+)$} $master -> family size]} {
            foreach cell [get_lib_cells ${family}_*] {
                if {[regexp "^${family}_(\\d+)\$" [get_name $cell] -> other] && $other > $size
                    && ($next == 0 || $other < $next)} { set next $other }
            }
        }
        if {$next} {
            dict set sized [$inst getName] [list $inst $master ${family}_$next]
        } else {
            set iterm [$inst findITerm [file tail $pin]]
            if {$iterm eq "NULL" || ![$iterm isOutputSignal]} { error "drive: $pin is not an output" }
            dict set buffered $pin $iterm
        }
    }
    return [list $sized $buffered]
}

# An sg13g2_buf_2 named drive_buf_N at the driver's place, between the
# driver's pin and its net; the pin gets the new net drive_net_N. Returns
# {name {buffer net}}.
proc drive_buffer {pin iterm n} {
    set block [ord::get_db_block]
    set net [$iterm getNet]
    foreach name [list drive_buf_$n drive_net_$n] {
        if {[$block findInst $name] ne "NULL" || [$block findNet $name] ne "NULL"} {
            error "drive: $name exists already"
        }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] drive_buf_$n]
    set inner [odb::dbNet_create $block drive_net_$n]
    $iterm disconnect
    $iterm connect $inner
    [$buffer findITerm A] connect $inner
    [$buffer findITerm X] connect $net
    $buffer setLocation {*}[[$iterm getInst] getLocation]
    $buffer setPlacementStatus PLACED
    return [list $buffer $net]
}

# Rounds
# The first round takes the base's drivers over their limit and adds the
# diodes. A round's routing also moves wires beside nets that it did not
# touch, and the diodes add load, so the result is checked again and each
# driver still over its limit goes into the next round, up to three rounds;
# a driver over its limit after the last stops the stage.
# eco_write_final deletes the routing obstructions for the DEF, so a later
# round would route without them; the base has none
if {[llength [$block getObstructions]]} {
    error "drive: the base has routing obstructions, which a later round would route without"
}
set plan [drive_plan $over]
set diodes {}
set all_sized {}
set buffers {}
for {set round 1} {1} {incr round} {
    lassign $plan sized buffered
    puts $report "round $round: [dict size $sized] drivers to size, [dict size $buffered] to buffer"

    # Fill goes, so that the wider cells and the diodes find room, and comes
    # back after the routing
    remove_fillers
    set touched {}
    set free {}
    dict for {pin iterm} $buffered {
        set name drive_buf_[dict size $buffers]
        lassign [drive_buffer $pin $iterm [dict size $buffers]] buffer net
        dict set buffers $name $pin
        dict set free $name [list $buffer]
        dict set touched [$net getName] $net
        set inner [$iterm getNet]
        dict set touched [$inner getName] $inner
        lassign [$buffer getLocation] x y
        puts $report [format "drive: %s has no larger size; %s sg13g2_buf_2 takes over %s at (%.2f, %.2f) um" \
            $pin $name [$net getName] [microns $x] [microns $y]]
    }
    dict for {name entry} $sized {
        lassign $entry inst from to
        $inst swapMaster [[ord::get_db] findMaster $to]
        lassign [$inst getLocation] x y
        puts $report [format "drive: %s %s -> %s at (%.2f, %.2f) um" $name $from $to [microns $x] [microns $y]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
        dict set all_sized $name [list $from $to]
    }

    # A diode beside each SRAM input and each gate that an SRAM output drives
    # (eco/macro_diodes.tcl), in the first round
    set free [dict merge $free $sized]
    if {$round == 1} {
        set diodes [macro_diodes_add [macro_diode_pins] sram_diode]
        dict for {name entry} $diodes {
            set net [[lindex $entry 1] getNet]
            dict set touched [$net getName] $net
        }
        global_connect
        puts $report "diodes: [dict size $diodes] sg13g2_antennanp added at the SRAM pins"
        set free [dict merge $free $diodes]
    }

    # Only the resized cells, the buffers and the diodes move: every other
    # cell is held until the fill is back
    set held [eco_hold_others $free]
    set before {}
    set moved [dict filter $free script {name entry} {expr {![dict exists $diodes $name]}}]
    dict for {name entry} $moved { dict set before $name [[lindex $entry 0] getLocation] }
    detailed_placement
    check_placement
    dict for {name entry} $moved {
        lassign [dict get $before $name] x0 y0
        lassign [[lindex $entry 0] getLocation] x y
        puts $report [format "drive: %s legalized at (%.2f, %.2f) um, moved %.2f um" $name \
            [microns $x] [microns $y] [expr {[microns [expr {abs($x - $x0) + abs($y - $y0)}]]}]]
    }
    if {$round == 1} {
        lassign [macro_diodes_report $diodes $reports/drive_diodes.txt 20.0] worst far
        puts $report [format "diodes: legalized; farthest %.2f um from its pin, %d over 20 um (%s)" \
            $worst $far $reports/drive_diodes.txt]
    }

    # Routing, as in the late change: a global route for the guides, then
    # the touched nets lose their wires and are routed again
    set stem $reports/drive_round$round
    set rewired [eco_global_reroute $touched $stem]
    puts $report "routing: [dict size $touched] nets touched, $rewired lost their wires"
    lassign [eco_detailed_route $stem drive_antenna_r$round] rounds antenna_diodes failing
    puts $report "routing: $rounds antenna rounds, $antenna_diodes diodes, $failing nets over the antenna rule"
    eco_fill $held

    # Views
    # The flow's constraints go with the database, as from the base
    file copy -force [file rootname $::env(DRIVE_BASE_DB)].sdc $results/6_final.sdc
    eco_write_final $results

    # The result's extraction, as the late change and the hand-off views
    # read it, and the check again
    eco_extract_copies $results/6_final.odb $results/6_final.spef
    puts $report "round $round result: drivers over their capacitance or slew limit at slow (maximum RC)"
    set left [drive_over $results/6_final.odb $results/6_final_slow.spef $reports/drive_round${round}_result]
    if {![dict size $left] || $round == 3} break
    set plan [drive_plan $left]
}
puts $report "drive: [dict size $all_sized] drivers sized, [dict size $buffers] buffers and [dict size $diodes] diodes added, $round rounds, [dict size $left] drivers over a limit after"
close $report
if {[dict size $left]} {
    error "the drive ECO left [dict size $left] drivers over their capacitance or slew limit"
}
