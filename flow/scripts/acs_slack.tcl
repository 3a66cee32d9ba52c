# Worst setup slack into each engine's ACS registers at the slow corner,
# from a given SPEF (ACS_DB, ACS_SPEF), with the functional constraints

set platform $::env(PLATFORM_DIR)
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_liberty $::env(SRAM_LIB_DIR)/${sram}_slow_1p08V_125C.lib
}
read_db $::env(ACS_DB)
read_spef $::env(ACS_SPEF)
set ::clock_tree_built 1
read_sdc [file dirname [info script]]/../../constraints/func.sdc
set_propagated_clock [all_clocks]

foreach engine {0 1} {
    set cells [get_cells u_engine$engine.u_acs.*]
    set pins [get_pins -of_objects $cells -filter "lib_pin_name==D"]
    set path [lindex [find_timing_paths -to $pins -path_delay max] 0]
    puts [format "engine %d ACS: worst setup slack %.3f ns, %s to %s" $engine [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    set path [lindex [find_timing_paths -from $cells -to $pins -path_delay max] 0]
    puts [format "engine %d ACS recursion: worst setup slack %.3f ns, %s to %s" $engine [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
