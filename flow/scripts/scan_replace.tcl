# Scan flops
# scan_replace runs before the power grid is built, since it crashes on
# ihp-sg13g2 once the grid exists.
set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace

# Every scan flop shifts on scan_en. Scan inputs stay open until the chains
# are stitched after global placement.
set block [ord::get_db_block]
set enable [[$block findBTerm scan_en] getNet]
if {$enable eq "NULL"} {
    set enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $enable
}
set count 0
foreach inst [$block getInsts] {
    set pin [$inst findITerm SCE]
    if {$pin eq "NULL" || [$inst findITerm SCD] eq "NULL"} continue
    $pin connect $enable
    incr count
}
puts "Scan flops on scan_en: $count"
