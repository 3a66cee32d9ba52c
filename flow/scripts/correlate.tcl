# Timing of one database at one corner from a given SPEF, for correlation
# between the flow's own views and sign-off's.
#
#   CORR_DB      database (.odb)
#   CORR_CORNER  slow | typ | fast
#   CORR_SPEF    parasitics to read; empty: estimate from placement
#   CORR_SDC     constraints (default constraints/func.sdc, sign-off's mode)
#   CORR_OUT     report file
#
# One corner a session, as sign-off times it, with the derates of the
# constraint file and propagated clocks. The report gives the worst setup and
# hold slack, the setup TNS and the 20 worst setup endpoints with their slack.

set project [file normalize [file dirname [info script]]/../..]
set platform $::env(PLATFORM_DIR)
set corner $::env(CORR_CORNER)
set corner_lib [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

read_liberty $platform/lib/sg13g2_stdcell_$corner_lib.lib
foreach sram {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    # The flow's run-time copies carry a usable A_DOUT capacitance limit;
    # the typical view is the kit's own
    set copy $::env(SRAM_LIB_DIR)/${sram}_$sram_corner.lib
    read_liberty [expr {[file exists $copy] ? $copy : "$platform/lib/${sram}_$sram_corner.lib"}]
}
read_db $::env(CORR_DB)
if {$::env(CORR_SPEF) ne ""} {
    read_spef $::env(CORR_SPEF)
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
}
set ::clock_tree_built 1
set sdc [expr {[info exists ::env(CORR_SDC)] ? $::env(CORR_SDC) : "$project/constraints/func.sdc"}]
read_sdc $sdc
set_propagated_clock [all_clocks]

set out [open $::env(CORR_OUT) w]
puts $out [format "corner %s  spef %s" $corner $::env(CORR_SPEF)]
puts $out [format "setup WNS %.3f ns  TNS %.3f ns  hold WNS %.3f ns" \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
    puts $out [format "%8.3f  %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
puts $out "hold"
foreach path [find_timing_paths -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
    puts $out [format "%8.3f  %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
close $out

# Clock slew at register clock pins
set worst_slew 0.0
set worst_pin ""
set over 0
foreach pin [all_registers -clock_pins] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > 0.150} { incr over }
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
    }
}
set out [open $::env(CORR_OUT) a]
puts $out [format "clock slew %.3f ns at %s, %d pins over 0.150 ns" $worst_slew $worst_pin $over]
close $out
