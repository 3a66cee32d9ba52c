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
# register arrival, which the tree builder does not know. Each clock leaf
# that drives a stream flop later than ECO_STREAM_LEAD before the mean is
# moved up the chain: its buffer's input goes to the net above, one buffer
# at a time, while that net has room under the fanout limit of 8, and its
# whole leaf arrives a buffer stage earlier; a leaf moves with one pin,
# where moving its flops one by one would fill the net above. The version
# of run eco-20 moved single flops and looked them up by their timing
# names, which odb spells with escaped brackets, so it saw 3 of the 39; on
# drt-12's database all 39 arrive 0.034 to 0.064 ns after the mean at slow.
proc eco_stream_tap {report} {
    set mean [::register_mean_arrival]
    set target [expr {$mean - $::env(ECO_STREAM_LEAD)}]

    if {[llength [get_ports -quiet m_axis_tvalid]] == 0} {
        error "the block has no m_axis port, so the stream flops cannot be found"
    }
    set cells [concat \
        [get_fanin -to [get_ports {m_axis_tdata[*] m_axis_tid[*] m_axis_tlast m_axis_tvalid}] \
             -startpoints_only -only_cells -flat] \
        [get_fanout -from [get_ports m_axis_tready] -endpoints_only -only_cells -flat]]
    # the latest stream flop on each leaf net
    set leaves {}
    set flops {}
    foreach cell $cells {
        set inst [sta::sta_to_db_inst $cell]
        if {$inst eq "NULL" || [dict exists $flops $inst]} continue
        dict set flops $inst 1
        set pin [$inst findITerm CLK]
        if {$pin eq "NULL"} continue
        set arrival [::clock_arrival_at $pin]
        set net [$pin getNet]
        if {![dict exists $leaves $net] || [dict get $leaves $net] < $arrival} {
            dict set leaves $net $arrival
        }
    }
    set late 0
    set moved 0
    set left 0
    dict for {net arrival} $leaves {
        if {$arrival <= $target} continue
        incr late
        set driver [::clock_driver $net]
        if {$driver eq ""} { incr left; continue }
        set leaf [$driver getInst]
        set input [$leaf findITerm A]
        set choice [$input getNet]
        set estimate $arrival
        while {$estimate > $target} {
            # the buffer above, and the net on its input
            set above [::clock_driver $choice]
            if {$above eq ""} break
            set buffer [$above getInst]
            if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} break
            set upstream [[$buffer findITerm A] getNet]
            if {[llength [$upstream getITerms]] >= 9} break
            set estimate [expr {$estimate - ([::clock_arrival_at $above] - [::clock_arrival_at [$buffer findITerm A]])}]
            set choice $upstream
        }
        if {$choice ne [$input getNet]} {
            $input disconnect
            $input connect $choice
            incr moved
            puts $report [format "stream flops: leaf %s (%s, latest %.3f ns) now on %s, about %.3f ns" \
                [$net getName] [$leaf getName] $arrival [$choice getName] $estimate]
        }
        if {$estimate > $target} { incr left }
    }
    puts $report [format "stream flops: register mean %.3f ns, %d flops on %d leaves, %d leaves later than %.3f ns, %d moved up, %d still later" \
        $mean [dict size $flops] [dict size $leaves] $late $target $moved $left]
}

# SRAM clocks no further ahead of the register mean than ECO_SRAM_LEAD_MAX
# The tree stage's SRAM clock tap moves each SRAM clock pin up its chain to
# about 0.5 ns ahead of the register mean, judged on placement estimates,
# and never moves one down. Two SRAM clock buffers hang on a 600 um wire
# from a buffer high in the tree, and on the routed and extracted database
# engine 0's survivor bank 2 read 0.916 ns and engine 1's first sample
# macro 0.907 ns ahead of the mean at slow, against the plan's 0.5 and the
# clock report's 0.8 (run rel-4, probe-27), while their read paths had over
# 1.0 ns of setup slack. Each SRAM whose clock leads by more than
# ECO_SRAM_LEAD_MAX gets a delay stage in front of its clock pin: its own
# clock buffer becomes a delay cell, so that the long wire and its
# extracted parasitics still end at the same pin, and a copy of the buffer
# beside it drives the SRAM. Of ECO_SRAM_DELAY_CELLS the one whose lead lies
# nearest ECO_SRAM_LEAD is kept. The SRAM's input hold, which the later
# clock shortens, is left to the round's hold repair.
proc eco_sram_clock_lead {report} {
    set block [ord::get_db_block]
    set mean [::register_mean_arrival]
    set added {}
    foreach inst [::srams] {
        set pin [$inst findITerm A_CLK]
        set arrival [::clock_arrival_at $pin]
        if {$mean - $arrival <= $::env(ECO_SRAM_LEAD_MAX)} continue
        set driver [::clock_driver [$pin getNet]]
        if {$driver eq ""} { error "[$inst getName] has no clock driver" }
        set buffer [$driver getInst]
        set master [$buffer getMaster]
        if {![string match sg13g2_buf_* [$master getName]] || [llength [[$driver getNet] getITerms]] != 2} {
            error "[$inst getName] has no clock buffer of its own"
        }
        set count [expr {[llength $added] / 4 + 1}]
        set copy [odb::dbInst_create $block $master "sram_clock_lead_$count"]
        lassign [$buffer getLocation] x y
        $copy setLocation [expr {$x + [$master getWidth]}] $y
        $copy setOrient [$buffer getOrient]
        $copy setPlacementStatus PLACED
        set net [odb::dbNet_create $block "sram_clock_lead_${count}_net"]
        $net setSigType CLOCK
        set middle [$driver getNet]
        $pin disconnect
        [$copy findITerm A] connect $middle
        [$copy findITerm X] connect $net
        $pin connect $net
        lappend added $inst $buffer $copy $arrival
    }
    if {![llength $added]} {
        puts $report [format "SRAM clock lead: register mean %.3f ns, no SRAM clock more than %.3f ns ahead" \
            $mean $::env(ECO_SRAM_LEAD_MAX)]
        return
    }
    global_connect
    eco_read_spef
    foreach {inst buffer copy arrival} $added {
        set pin [$inst findITerm A_CLK]
        set best ""
        set tried {}
        foreach name $::env(ECO_SRAM_DELAY_CELLS) {
            $buffer swapMaster [[ord::get_db] findMaster $name]
            set lead [expr {$mean - [::clock_arrival_at $pin]}]
            lappend tried [format "%s %.3f" $name $lead]
            if {$best eq "" || abs($lead - $::env(ECO_SRAM_LEAD)) < abs($best_lead - $::env(ECO_SRAM_LEAD))} {
                set best $name
                set best_lead $lead
            }
        }
        $buffer swapMaster [[ord::get_db] findMaster $best]
        puts $report [format "SRAM clock lead: %s led by %.3f ns, now by %.3f ns: %s is %s, %s drives the SRAM (tried %s)" \
            [$inst getName] [expr {$mean - $arrival}] $best_lead [$buffer getName] $best [$copy getName] [join $tried ", "]]
    }
    puts $report [format "SRAM clock lead: register mean %.3f ns, %d SRAM clocks more than %.3f ns ahead, a delay stage before each" \
        $mean [expr {[llength $added] / 4}] $::env(ECO_SRAM_LEAD_MAX)]
}

# Capture flops back on a clock leaf of their own channel
# The clock split after the tree groups a leaf net's sinks within a reach of
# 300 um half-perimeter, which two neighbouring survivor channels fall
# within (their rows stand 257 um apart across a pair of SRAMs). Seven leaf
# nets of the capture clocks kept flops in both channels, and their wires go
# round the stack's inner end: the capture flop u_engine1.u_traceback.
# bank_capture[42], 268 um from its leaf buffer in the next channel, had
# 185.6 ps of clock slew at the typical corner against 150 (run signoff-5).
# Each flop whose leaf buffer stands in another channel, or outside the
# channels, moves to the leaf net of its own channel and its own clock gate
# whose sinks' arrival is nearest its own, among those with room under the
# fanout limit of 8 and within ECO_CLOCK_MOVE_SKEW of it. An antenna diode left on the old net in
# the flop's channel goes with it, since the rerouted net no longer reaches
# there (the round's antenna repair places what the new wires need).
proc eco_cell_channel {inst channels} {
    set box [$inst getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set index 0
    foreach channel $channels {
        lassign $channel x1 y1 x2 y2
        if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} { return $index }
        incr index
    }
    return -1
}

# The first cell above a clock net's buffers: the clock gate or the root
# buffer's source, so that a flop only moves within its own gated clock
proc eco_clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [::clock_driver $net]
        if {$driver eq ""} { return [$net getName] }
        set inst [$driver getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} { return [$inst getName] }
        set net [[$inst findITerm A] getNet]
    }
    error "clock root of [$net getName]: no end after 64 buffers"
}

proc eco_clock_channel_sinks {report} {
    set block [ord::get_db_block]
    set channels [concat [engine_channels 0] [engine_channels 1]]
    # Leaf nets: clock nets driven by a buffer, loading register clock pins
    set leaves {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
        set driver [::clock_driver $net]
        if {$driver eq ""} continue
        if {![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
        set flops {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[[$iterm getMTerm] getName] eq "CLK" && [$master isSequential]
                && ![string match sg13g2_slgcp* [$master getName]]} {
                lappend flops $iterm
            }
        }
        if {[llength $flops] == 0} continue
        dict set leaves [$net getName] [list $net [eco_cell_channel [$driver getInst] $channels] $flops \
            [eco_clock_root $net]]
    }
    set moved 0
    set diodes 0
    set stranded 0
    dict for {name entry} $leaves {
        lassign $entry net home flops root
        foreach pin $flops {
            set flop [$pin getInst]
            set channel [eco_cell_channel $flop $channels]
            if {$channel < 0 || $channel == $home} continue
            set arrival [::clock_arrival_at $pin]
            set along {}
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[string match sg13g2_antenna* [[$inst getMaster] getName]]
                    && [eco_cell_channel $inst $channels] == $channel} {
                    lappend along $iterm
                }
            }
            set best ""
            set best_skew ""
            dict for {other candidate} $leaves {
                lassign $candidate other_net other_home other_flops other_root
                if {$other_home != $channel || $other_root ne $root} continue
                # the driver, the sinks and what moves must stay within 9 pins
                if {[llength [$other_net getITerms]] + 1 + [llength $along] > 9} continue
                set skew [expr {abs([::clock_arrival_at [lindex $other_flops 0]] - $arrival)}]
                if {$skew > $::env(ECO_CLOCK_MOVE_SKEW)} continue
                if {$best eq "" || $skew < $best_skew} {
                    set best $other_net
                    set best_skew $skew
                }
            }
            if {$best eq ""} {
                incr stranded
                puts $report "clock leaves: [$flop getName] in channel $channel has no leaf of its own channel within reach"
                continue
            }
            foreach iterm $along {
                $iterm disconnect
                $iterm connect $best
                incr diodes
            }
            $pin disconnect
            $pin connect $best
            incr moved
            puts $report [format "clock leaves: %s from %s to %s (%.3f ns apart)" \
                [$flop getName] $name [$best getName] $best_skew]
        }
    }
    puts $report "clock leaves: $moved capture flops moved to a leaf of their own channel with $diodes antenna diodes, $stranded left"
}

# Antenna diodes back on a net of their own channel
# The routing stage's antenna repair left diodes in channels that their net
# has no cell but diodes in: net31693, the shared write data of engine 1's first two
# survivor banks, carries four diodes in two other channels of the stack,
# so every route of it runs round the stack's end and along the east edge
# corridor (run eco-18). Each such diode moves to the nearest net that
# drives an input pin of its own channel's SRAMs, where it does no harm,
# and the net it leaves routes within its channel again.
proc eco_stray_diodes {report} {
    set block [ord::get_db_block]
    set channels [concat [engine_channels 0] [engine_channels 1]]
    set moved 0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_antenna* [[$inst getMaster] getName]]} continue
        set channel [eco_cell_channel $inst $channels]
        if {$channel < 0} continue
        lassign [lindex $channels $channel] x1 y1 x2 y2 lower upper
        set pin [$inst findITerm A]
        set net [$pin getNet]
        if {$net eq "NULL"} continue
        set local 0
        foreach iterm [$net getITerms] {
            set other [$iterm getInst]
            if {[string match sg13g2_antenna* [[$other getMaster] getName]]} continue
            if {$other in [list $lower $upper] || [eco_cell_channel $other $channels] == $channel} { set local 1 }
        }
        if {$local} continue
        lassign [$pin getAvgXY] found x y
        set best ""
        set best_distance ""
        foreach macro [list $lower $upper] {
            foreach iterm [$macro getITerms] {
                if {![$iterm isInputSignal]} continue
                set other [$iterm getNet]
                if {$other eq "NULL" || [$other getSigType] ne "SIGNAL"} continue
                lassign [$iterm getAvgXY] found px py
                set distance [expr {abs($px - $x) + abs($py - $y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $other
                    set best_distance $distance
                }
            }
        }
        if {$best eq ""} continue
        $pin disconnect
        $pin connect $best
        incr moved
        puts $report [format "stray diodes: %s from %s to %s (%.1f um from its pin)" \
            [$inst getName] [$net getName] [$best getName] [expr {$best_distance / 1000.0}]]
    }
    puts $report "stray diodes: $moved antenna diodes moved to a net of their own channel"
}

# SRAM pins: the channel's own drivers
# The macros block Metal1 to Metal4, so a net from the core to an SRAM pin
# whose driver stands on the far side of the stack runs round the stack's
# inner end and along the channel, which global placement and the resizer's
# Steiner estimates do not see. Repair therefore left eight address pins of
# the sample SRAMs, one A_REN and one A_DIN over the SRAM views' 0.595 ns at
# the slow corner (worst A_ADDR[0] at 0.961 ns, behind a buf_2 that drives
# 220 fF of wire, run signoff-6), and the nets that drive many pins of one
# channel over the fanout limit of 8 (channel_split_122 and _134 with 32
# pins each, wire42231 and wire42232 with 27, run signoff-6), since the
# resizer leaves them as they are. The specification's floorplan rule lets
# a channel hold the drivers of its pins, so each such group of pins gets a
# buffer of its own in the channel's pin rows, beside the pins.

# Channel and macro of an SRAM pin, or "" outside the channels
proc eco_pin_channel {iterm channels} {
    set macro [$iterm getInst]
    foreach channel $channels {
        lassign $channel x1 y1 x2 y2 lower upper
        if {$macro eq $lower || $macro eq $upper} { return $channel }
    }
    return ""
}

# A place for a pin group's buffer: the group's mean x, in the fifth row
# from the pins (the first four hold capture flops and ties)
proc eco_pin_place {channel pins} {
    set macro [[lindex $pins 0] getInst]
    set sum 0.0
    foreach iterm $pins {
        lassign [$iterm getAvgXY] found x y
        set sum [expr {$sum + $x}]
    }
    set x [expr {[microns [expr {round($sum / [llength $pins])}]]}]
    set rows [channel_rows $channel $macro]
    set y [lindex $rows [expr {min(4, [llength $rows] - 1)}]]
    return [list $x $y]
}

# The timing pin of an odb iterm (the odb name keeps the escaped brackets
# of the instance name, which a pattern needs)
proc eco_pin {iterm} {
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {[llength $pin] != 1} {
        error "no single timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return $pin
}

proc eco_non_diode_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} continue
        lappend loads $iterm
    }
    return $loads
}

proc eco_macro_fanout {report} {
    set block [ord::get_db_block]
    set channels [concat [engine_channels 0] [engine_channels 1]]
    set limit $::env(ECO_MACRO_FANOUT)
    set added 0
    set nets 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
        set loads [eco_non_diode_loads $net]
        if {[llength $loads] <= $limit} continue
        # the net's SRAM input pins by channel, in x order
        set groups {}
        foreach iterm $loads {
            if {![[[$iterm getInst] getMaster] isBlock] || ![$iterm isInputSignal]} continue
            set channel [eco_pin_channel $iterm $channels]
            if {$channel eq ""} continue
            lassign [$iterm getAvgXY] found x y
            dict lappend groups $channel [list $iterm $x]
        }
        if {![dict size $groups]} continue
        incr nets
        set name [$net getName]
        dict for {channel entries} $groups {
            set sorted {}
            foreach entry [lsort -integer -index 1 $entries] { lappend sorted [lindex $entry 0] }
            set count [expr {([llength $sorted] + $limit - 1) / $limit}]
            set size [expr {([llength $sorted] + $count - 1) / $count}]
            for {set first 0} {$first < [llength $sorted]} {incr first $size} {
                set pins [lrange $sorted $first [expr {$first + $size - 1}]]
                set names {}
                foreach iterm $pins { lappend names [eco_pin $iterm] }
                insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects [lindex $names 0]] -load_pins $names \
                    -location [eco_pin_place $channel $pins] -buffer_name eco_fanout -net_name eco_fanout_net
                incr added
            }
        }
        puts $report [format "SRAM pin fanout: %s drove %d loads, now %d" $name [llength $loads] \
            [llength [eco_non_diode_loads $net]]]
    }
    puts $report "SRAM pin fanout: $added buffers on $nets nets"
}

proc eco_pin_slew {pin} {
    set worst 0.0
    foreach property {slew_max_rise slew_max_fall} {
        set value [get_property $pin $property]
        if {$value eq "" || ![string is double $value]} {
            error "no $property at [get_full_name $pin]"
        }
        set worst [expr {max($worst, $value)}]
    }
    return $worst
}

proc eco_macro_pin_slew {report} {
    set block [ord::get_db_block]
    set channels [concat [engine_channels 0] [engine_channels 1]]
    set groups {}
    set over 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set channel [eco_pin_channel [lindex [$inst getITerms] 0] $channels]
        if {$channel eq ""} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set pin [eco_pin $iterm]
            set slew [eco_pin_slew $pin]
            if {$slew <= $::env(ECO_MACRO_PIN_SLEW)} continue
            incr over
            dict lappend groups [list [$net getName] $channel] $iterm
            puts $report [format "SRAM pin slew: %s %.3f ns" [get_full_name $pin] $slew]
        }
    }
    set added 0
    dict for {key pins} $groups {
        set channel [lindex $key 1]
        set names {}
        foreach iterm $pins { lappend names [eco_pin $iterm] }
        insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects [lindex $names 0]] -load_pins $names \
            -location [eco_pin_place $channel $pins] -buffer_name eco_pin -net_name eco_pin_net
        incr added
    }
    puts $report "SRAM pin slew: $over pins over $::env(ECO_MACRO_PIN_SLEW) ns, $added buffers beside them"
}

# Scan branches of corridor nets
# The scan stitching joins some flops to a next flop far away, and a few of
# those nets route through the edge corridor, which the round holds:
# u_engine0.u_acs.metric[32] drives its ACS logic beside it and the scan
# input of u_engine0.u_reversal.word[58], 623 um away in the reversal
# channel, so its flop, a sdfrbpq_1, drove 381 fF against 300 and three
# setup paths through its ACS loads missed by 8 ps (run signoff-6). A held
# net that loads its driver with over ECO_SCAN_BRANCH_CAP and whose scan
# loads lie over ECO_SCAN_BRANCH_REACH from it gets a buffer
# beside the driver for those scan loads, so that the logic loads see only
# their own short wire.

# Total capacitance of a driver's net, in pF, the worst of the corners
proc eco_net_capacitance {driver} {
    set net [get_nets -of_objects [eco_pin $driver]]
    set scenes {}
    foreach {corner scale} $::env(RC_CORNER_SCALES) {
        set scene [sta::find_scene $corner]
        if {$scene ne "NULL"} { lappend scenes $scene }
    }
    if {![llength $scenes]} { lappend scenes [sta::cmd_scene] }
    set worst 0.0
    foreach scene $scenes {
        set worst [expr {max($worst, [$net capacitance $scene max] * 1e12)}]
    }
    return $worst
}

proc eco_scan_branches {report} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set reach [expr {$::env(ECO_SCAN_BRANCH_REACH) * 1000}]
    set added 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
        set wire [$net getWire]
        if {$wire eq "NULL" || ![eco_corridor_outside $wire $core]} continue
        set driver [::clock_driver $net]
        if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} continue
        lassign [$driver getAvgXY] found dx dy
        set far {}
        set diodes {}
        set logic 0
        foreach iterm [$net getITerms] {
            if {$iterm eq $driver} continue
            lassign [$iterm getAvgXY] found x y
            set distant [expr {abs($x - $dx) + abs($y - $dy) > $reach}]
            if {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
                if {$distant} { lappend diodes [eco_pin $iterm] }
            } elseif {[[$iterm getMTerm] getName] eq "SCD" && $distant} {
                lappend far [eco_pin $iterm]
            } else {
                incr logic
            }
        }
        if {![llength $far] || !$logic} continue
        # antenna diodes out along the far wire go with it, or the logic
        # net would still be routed out to them (ANTENNA_99 kept
        # metric[32] at 397 fF in run eco-21)
        set far [concat $far $diodes]
        set load [eco_net_capacitance $driver]
        if {$load <= $::env(ECO_SCAN_BRANCH_CAP)} continue
        set box [[$driver getInst] getBBox]
        set names {}
        foreach pin $far { lappend names [get_full_name $pin] }
        insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects [eco_pin $driver]] -load_pins $far \
            -location [list [microns [$box xMin]] [microns [$box yMin]]] \
            -buffer_name eco_scan -net_name eco_scan_net
        incr added
        puts $report [format "scan branches: %s (%.3f pF) gets a buffer for %s" \
            [$net getName] $load [join $names " "]]
    }
    puts $report "scan branches: $added corridor nets get a buffer for their far scan loads"
}

# Pin-row gaps of every channel, unblocked
proc eco_open_pin_rows {} {
    set block [ord::get_db_block]
    set height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
    set opened 0
    foreach engine {0 1} {
        foreach channel [engine_channels $engine] {
            lassign $channel x1 y1 x2 y2 lower upper
            foreach macro [list $lower $upper] {
                foreach y [lrange [channel_rows $channel $macro] 0 [expr {$::env(CHANNEL_PIN_ROWS) - 1}]] {
                    foreach blockage [$block getBlockages] {
                        set box [$blockage getBBox]
                        if {abs([microns [$box yMin]] - $y) < 0.001 && abs([microns [$box yMax]] - $y - $height) < 0.001
                            && [microns [$box xMin]] >= $x1 - 0.001 && [microns [$box xMax]] <= $x2 + 0.001} {
                            odb::dbBlockage_destroy $blockage
                            incr opened
                        }
                    }
                }
            }
        }
    }
    return $opened
}

# A placed cell that the round has left as it was
proc eco_unchanged {before inst} {
    set name [$inst getName]
    return [expr {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [dict get $before $name] eq [eco_cell_state $inst]}]
}

# New and changed cells first take the free sites of the pin rows, with
# every other cell locked where it stands. The pin rows' gaps are blocked
# after the tree, so legalizing the new cells among them pushed rows of
# channel cells along: in the clean rebuild 42 antenna diodes moved over 10
# um and eight ended up to 1,070 um away, past an SRAM, with their nets
# (runs rel-1 to rel-3, probe-21).
proc eco_place_new {before} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![eco_unchanged $before $inst]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    puts "channel cells: [eco_open_pin_rows] pin-row gaps opened for new cells"
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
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
    eco_place_new $before
    set channels [concat [engine_channels 0] [engine_channels 1]]
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![eco_unchanged $before $inst]} continue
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

# Nets routed through the edge corridors
# Between the core and the die edge lies a corridor about 10 um wide, and
# the routing stage ran 49 signal nets through it (eco-20's count), besides
# clock nets, among them long SRAM input nets from the channel mouths to the
# far end of their channel (net41530, from engine 1's reversal mouth along
# the south edge and up the east edge). When
# the ECO rerouted such a net because repair had resized its driver, the
# corridor was held by nets that kept their wires, and the router crossed
# the SRAMs on Metal4 instead (runs eco-12 to eco-19). With ECO_HOLD_CORRIDORS
# = 1 these nets keep their wires: they are dont_touch through the round,
# their cells are dont_touch while setup repair sizes, and cells that design
# repair resized get their masters back, since design repair stops on a
# dont_touch load that it would buffer (RSZ-3006 in run eco-15).
# A held net's driver over its capacitance limit is sized up instead, since
# the net cannot be buffered: u_engine0.u_reversal.word[1] drives 1,170 um
# of corridor wire, 303 fF at sign-off's slow corner against the 300 fF of
# sg13g2_sdfrbpq_1 (run so-eco25). Its net then keeps the global route it
# had, through the corridor, and loses its wires only after the global
# route, so that the detailed router follows the old guides.
proc eco_corridor_outside {wire core} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {1} {
        set op [$decoder next]
        # END_DECODE, POINT and POINT_EXT
        if {$op == 12} { return 0 }
        if {$op == 4 || $op == 5} {
            lassign [$decoder getPoint] x y
            if {$x < [$core xMin] || $y < [$core yMin] || $x > [$core xMax] || $y > [$core yMax]} { return 1 }
        }
    }
}

proc eco_corridor_hold {report} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set nets {}
    set cells {}
    if {!$::env(ECO_HOLD_CORRIDORS)} { return [list $nets $cells] }
    foreach net [$block getNets] {
        if {[$net isSpecial] || [llength [$net getBTerms]] || [$net getSigType] eq "CLOCK"} continue
        if {[$net isDoNotTouch]} continue
        set wire [$net getWire]
        if {$wire eq "NULL" || ![eco_corridor_outside $wire $core]} continue
        $net setDoNotTouch 1
        lappend nets $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch]} continue
            dict set cells $inst [$inst getMaster]
        }
    }
    puts $report "corridor: [llength $nets] signal nets through the edge corridors held, with [dict size $cells] cells"
    return [list $nets $cells]
}

proc eco_corridor_cells {held state} {
    foreach inst [dict keys [lindex $held 1]] {
        $inst setDoNotTouch $state
    }
}

# Design repair leaves a dont_touch net alone, so a held net's driver that
# misses its capacitance limit gets the next size of its cell here
proc eco_corridor_drivers {held report} {
    set held_nets {}
    foreach net [lindex $held 0] { dict set held_nets $net 1 }
    sta::with_output_to_variable checks { report_check_types -max_capacitance -violators }
    set sized {}
    foreach line [split $checks "\n"] {
        if {![regexp {^(\S+/\S+)\s.*\(VIOLATED\)} $line -> name]} continue
        set iterm [sta::sta_to_db_pin [get_pins $name]]
        if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
        if {![dict exists $held_nets [$iterm getNet]]} continue
        set inst [$iterm getInst]
        if {[dict exists $sized $inst]} continue
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*)_(\d+)$} $master -> base size]} continue
        set next 0
        foreach cell [get_lib_cells ${base}_*] {
            if {[regexp "^${base}_(\\d+)\$" [get_name $cell] -> other] && $other > $size
                && ($next == 0 || $other < $next)} { set next $other }
        }
        if {!$next} continue
        $inst swapMaster [[ord::get_db] findMaster ${base}_$next]
        dict set sized $inst 1
        puts $report "corridor: $name over its capacitance limit, [$inst getName] now ${base}_$next"
    }
    puts $report "corridor: [dict size $sized] drivers of held nets sized up for their capacitance"
}

proc eco_corridor_masters {held report} {
    set drivers {}
    foreach net [lindex $held 0] {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { dict set drivers [$iterm getInst] $net }
        }
    }
    set restored 0
    set kept {}
    dict for {inst master} [lindex $held 1] {
        if {[$inst getMaster] eq $master} continue
        if {[dict exists $drivers $inst]} {
            set net [dict get $drivers $inst]
            lappend kept $net
            puts $report "corridor: [$inst getName] keeps [[$inst getMaster] getName] for [$net getName]"
            continue
        }
        $inst swapMaster $master
        incr restored
    }
    puts $report "corridor: $restored cells resized by design repair put back"
    return $kept
}

proc eco_corridor_release {held} {
    foreach net [lindex $held 0] {
        $net setDoNotTouch 0
    }
}

# SRAM input nets are left out of design repair
# Design repair buffers a net along its Steiner estimate, which crosses the
# SRAMs, and legalization then puts the buffer on whichever side of the
# macro is nearer: wire43512, driving two A_DIN pins in the channel below
# engine 0's first survivor bank, landed above that bank, and its net could
# only be routed over the SRAM on Metal4, where it shorted to the supply
# pins in every pass (run eco-21). The SRAM pins' nets, and the nets into
# the buffers that the round put beside them, are handled by the steps
# above from extracted slews; they are dont_touch while design repair runs,
# and free again for setup and hold repair, which only size and pad.
proc eco_sram_nets_hold {report} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] isBlock]} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                dict set nets $net 1
            }
        } elseif {[string match eco_pin* $name] || [string match eco_fanout* $name]} {
            set net [[$inst findITerm A] getNet]
            if {$net ne "NULL"} { dict set nets $net 1 }
        }
    }
    set held {}
    foreach net [dict keys $nets] {
        if {[$net isDoNotTouch]} continue
        $net setDoNotTouch 1
        lappend held $net
    }
    puts $report "SRAM nets: [llength $held] nets into SRAM pins and their buffers left out of design repair"
    return $held
}

# Signal nets of a cell, with those that it was on before the round, which
# lost a pin
proc eco_cell_nets {before inst} {
    set block [ord::get_db_block]
    set nets {}
    set name [$inst getName]
    if {[dict exists $before $name]} {
        foreach {mterm old} [lindex [dict get $before $name] end] {
            set net [$block findNet $old]
            if {$old ne "" && $net ne "NULL" && ![$net isSpecial]} { dict set nets $old $net }
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
    }
    return $nets
}

# Nets of the cells that the round added, resized, moved or pin-swapped,
# with the nets that such a cell left, and the count of changed cells
proc eco_touched {before} {
    set touched {}
    set changed 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name]} {
            if {[dict get $before $name] eq [eco_cell_state $inst]} continue
            incr changed
        }
        dict for {net_name net} [eco_cell_nets $before $inst] { dict set touched $net_name $net }
    }
    return [list $touched $changed]
}

# Nets of the cells that the round moved by more than a distance in um,
# before and after the move
proc eco_far_moved_nets {before limit} {
    set block [ord::get_db_block]
    set nets {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} continue
        lassign [dict get $before $name] master x y
        lassign [$inst getLocation] newx newy
        if {abs($newx - $x) + abs($newy - $y) <= [ord::microns_to_dbu $limit]} continue
        dict for {net_name net} [eco_cell_nets $before $inst] { dict set nets $net_name $net }
    }
    return [dict values $nets]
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
        eco_sram_clock_lead $report
        eco_clock_channel_sinks $report
        eco_stray_diodes $report
        # the moved clock pins leave the estimates behind (EST-0104)
        eco_read_spef
        eco_scan_branches $report
        eco_macro_fanout $report
    }
    # A reroute can slow an SRAM pin that was under the limit: bank 2's
    # A_DIN[20] went from under 0.50 ns to 0.61 ns in round 1 (run so-eco25),
    # so every round reads the pins again from its extracted parasitics.
    eco_macro_pin_slew $report
    # Slew and capacitance by buffering and sizing, setup by sizing and pin
    # swaps. The fill stage has no SETUP_SLACK_MARGIN or HOLD_SLACK_MARGIN,
    # so the margins have names of their own. The resizer judges each net
    # that it repairs from placement, which reads below sign-off's slow
    # corner (capacitance times 1.12, and the routed detours): with no margin
    # it left 87 capacitance and 47 slew misses (run signoff-2), so slew and
    # capacitance are repaired with margins.
    set held [eco_corridor_hold $report]
    set sram_nets [eco_sram_nets_hold $report]
    # the Liberty's fanout limit, restated for the repair
    set_max_fanout 8 [current_design]
    repair_design -verbose -cap_margin $::env(ECO_CAP_MARGIN) -slew_margin $::env(ECO_SLEW_MARGIN)
    foreach net $sram_nets { $net setDoNotTouch 0 }
    eco_corridor_drivers $held $report
    set kept_routes [eco_corridor_masters $held $report]
    eco_corridor_cells $held 1
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence "sizeup,swap" \
        -repair_tns 100 -verbose
    eco_corridor_cells $held 0
    eco_legalize $before
    set_routing_layers -signal Metal2-Metal5
    source $::eco_scripts/route_adjust.tcl
    # The global route keeps the old route of any net that still has its
    # wires, even where a pin has moved. A stray buffer that legalization
    # took 573 um out of its channel kept a route to its old place, and the
    # detailed router left that net shorted across an SRAM (runs eco-23 and
    # probe-22). The nets of cells moved over ECO_FAR_MOVE um lose their
    # wires first. Unwiring every touched net instead gave 86 nets over the
    # antenna rule, whose diodes found no site (DPL-0036, run eco-24).
    set rewired 0
    foreach net [eco_far_moved_nets $before $::env(ECO_FAR_MOVE)] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rewired
        }
    }
    global_route -congestion_iterations 30 -allow_congestion \
        -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_full_$round.rpt

    # Hold by inserted buffers, which the incremental route follows
    global_route -start_incremental
    eco_read_spef
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
    eco_legalize $before
    check_placement
    eco_corridor_release $held

    # Nets of each added, resized, moved or pin-swapped cell lose their wires
    lassign [eco_touched $before] touched changed
    foreach net $kept_routes { dict unset touched [$net getName] }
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
    set listing [open $::env(REPORTS_DIR)/5_eco_nets_$round.txt w]
    puts $listing [join [lsort [dict keys $touched]] "\n"]
    close $listing
    # Only these nets are routed again. Routing every net again, as the
    # routing stage does, was tried and left the same two reversal input nets
    # crossing an SRAM (runs eco-18 and eco-19).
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
    foreach net $kept_routes {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts $report "round $round: [llength $kept_routes] held nets rerouted on their old guides"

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

