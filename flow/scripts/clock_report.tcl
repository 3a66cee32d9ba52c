# Clock arrival at the registers, the SRAMs and the decided-bit stream flops
# for one corner and mode. Usage, from the project's root:
#   CLOCK_DB=x.odb CLOCK_CORNER=slow|typ|fast CLOCK_MODE=func|shift
#   [CLOCK_SPEF=x.spef] CLOCK_OUT=report.txt openroad -exit clock_report.tcl
# Without a SPEF the wires are estimated from placement or global route.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set cell_views {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_views {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

# Views of the corner
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_[dict get $cell_views $corner].lib
foreach size {256x48 256x64 64x64} {
    set macro RM_IHPSG13_1P_${size}_c2_bm_bist
    read_lef $platform/lef/$macro.lef
    read_liberty $platform/lib/${macro}_[dict get $sram_views $corner].lib
}
read_db $::env(CLOCK_DB)

# Constraints against the built tree
set ::clock_tree_built 1
source constraints/$mode.sdc
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
} else {
    source $platform/setRC.tcl
    if {[catch {estimate_parasitics -global_routing}]} {
        estimate_parasitics -placement
    }
}

proc summary {values} {
    set count [llength $values]
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    return [list $count [tcl::mathfunc::min {*}$values] [expr {$sum / $count}] [tcl::mathfunc::max {*}$values]]
}

proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || ![string is double $value] || $value > 1e20 || $value < -1e20} {
        error "no clock arrival at [get_full_name $pin]"
    }
    return $value
}

# Clock pins by kind
set out [open $::env(CLOCK_OUT) w]
puts $out "corner $corner mode $mode"
set failures {}
foreach clock {clk reg_clk} {
    set registers {}
    set srams {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match sg13g2_slgcp* $master]} continue
        if {[string match RM_IHPSG13_* $master]} {
            lappend srams [arrival $pin]
        } else {
            dict set registers [get_full_name [get_cells -of_objects $pin]] [arrival $pin]
        }
    }
    if {![dict size $registers]} {
        lappend failures "$clock reaches no register"
        continue
    }
    lassign [summary [dict values $registers]] count earliest mean latest
    puts $out [format "%-8s registers %6d  min %6.3f  mean %6.3f  max %6.3f  skew %6.3f ns" \
        $clock $count $earliest $mean $latest [expr {$latest - $earliest}]]
    if {[llength $srams]} {
        lassign [summary $srams] count sram_earliest sram_mean sram_latest
        puts $out [format "%-8s SRAMs     %6d  min %6.3f  mean %6.3f  max %6.3f  lead on the register mean %6.3f to %6.3f ns" \
            $clock $count $sram_earliest $sram_mean $sram_latest [expr {$mean - $sram_latest}] [expr {$mean - $sram_earliest}]]
        # The plan puts the SRAM clocks about 0.5 ns ahead at the slow corner
        if {$corner eq "slow" && $mode eq "func" && ($mean - $sram_latest < 0.3 || $mean - $sram_earliest > 0.8)} {
            lappend failures [format "%s SRAM clocks lead the register mean by %.3f to %.3f ns, outside 0.3 to 0.8" \
                $clock [expr {$mean - $sram_latest}] [expr {$mean - $sram_earliest}]]
        }
    }

    # Flops of the decided-bit stream, which must not be clocked after the mean
    if {$clock eq "clk"} {
        set stream {}
        foreach cell [get_fanin -to [get_ports {m_axis_tdata[*] m_axis_tid[*] m_axis_tlast m_axis_tvalid}] -startpoints_only -only_cells -flat] {
            set cell [get_full_name $cell]
            if {[dict exists $registers $cell]} { dict set stream $cell [dict get $registers $cell] }
        }
        foreach cell [get_fanout -from [get_ports m_axis_tready] -endpoints_only -only_cells -flat] {
            set cell [get_full_name $cell]
            if {[dict exists $registers $cell]} { dict set stream $cell [dict get $registers $cell] }
        }
        if {![dict size $stream]} {
            lappend failures "no decided-bit stream flop found"
        } else {
            lassign [summary [dict values $stream]] count stream_earliest stream_mean stream_latest
            puts $out [format "%-8s stream    %6d  min %6.3f  mean %6.3f  max %6.3f  latest against the register mean %+6.3f ns" \
                $clock $count $stream_earliest $stream_mean $stream_latest [expr {$stream_latest - $mean}]]
            if {$stream_latest > $mean} {
                lappend failures [format "%s decided-bit stream flops are clocked up to %.3f ns after the register mean" \
                    $clock [expr {$stream_latest - $mean}]]
            }
        }
    }
}

foreach failure $failures { puts $out "FAIL $failure" }
if {![llength $failures]} { puts $out "PASS" }
close $out
if {[llength $failures]} { exit 1 }
