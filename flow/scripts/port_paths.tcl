# Worst setup and hold paths from one input port at one corner, by path
# group, from a given SPEF, as used for scan_en in run se-drive
#
#   PORT_DB      database (.odb)
#   PORT_CORNER  slow | typ | fast
#   PORT_SPEF    parasitics to read (sign-off's extraction of the corner)
#   PORT_SDC     constraints (default constraints/shift.sdc)
#   PORT_NAME    input port (default scan_en)
#   PORT_OUT     report file
#
# One corner a session, with propagated clocks, as sign-off times it. Needs
# PLATFORM_DIR and SRAM_LIB_DIR, as flow/scripts/correlate.tcl does.

set project [file normalize [file dirname [info script]]/../..]
set platform $::env(PLATFORM_DIR)
set corner $::env(PORT_CORNER)
set corner_lib [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

suppress_message STA 1212
read_liberty $platform/lib/sg13g2_stdcell_$corner_lib.lib
foreach sram {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    set copy $::env(SRAM_LIB_DIR)/${sram}_$sram_corner.lib
    read_liberty [expr {[file exists $copy] ? $copy : "$platform/lib/${sram}_$sram_corner.lib"}]
}
read_db $::env(PORT_DB)
# sign-off's SPEF files may use another hierarchy divider
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(PORT_SPEF)] 1]
read_spef $::env(PORT_SPEF)
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(PORT_SDC)] ? $::env(PORT_SDC) : "$project/constraints/shift.sdc"}]
set_propagated_clock [all_clocks]

set port [expr {[info exists ::env(PORT_NAME)] ? $::env(PORT_NAME) : "scan_en"}]
if {![llength [get_ports -quiet $port]]} { error "no port $port" }
set out [open $::env(PORT_OUT) w]
puts $out [format "corner %s  port %s  spef %s" $corner $port $::env(PORT_SPEF)]
set found 0
foreach delay {max min} {
    sta::with_output_to_variable report \
        [list report_checks -from [get_ports $port] -path_delay $delay -format end -group_path_count 3]
    puts $out $report
    incr found [regexp -all {\((MET|VIOLATED)\)} $report]
}
close $out
if {!$found} { error "no path from $port" }
