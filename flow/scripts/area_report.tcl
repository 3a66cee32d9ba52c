# Standard-cell area of a database by kind of cell. Usage, from the project's root:
#   AREA_DB=x.odb AREA_SYNTH_DB=1_synth.odb AREA_OUT=report.txt openroad -exit area_report.tcl
# Cells of the synthesized netlist that carry another master here are counted
# as resized, so AREA_SYNTH_DB is the synthesis of the same run.

foreach variable {AREA_DB AREA_SYNTH_DB AREA_OUT} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} { error "$variable is not set" }
}
if {![file readable $::env(AREA_SYNTH_DB)]} { error "cannot read $::env(AREA_SYNTH_DB)" }
read_db $::env(AREA_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Masters of the synthesized netlist
set synthesis [odb::dbDatabase_create]
odb::read_db $synthesis $::env(AREA_SYNTH_DB)
set synthesized [dict create]
foreach inst [[[$synthesis getChip] getBlock] getInsts] {
    dict set synthesized [$inst getName] [[$inst getMaster] getName]
}

set kinds {
    "scan flops"
    "other flops and latches"
    "clock gates"
    "tie cells"
    "clock tree"
    "design-rule buffers"
    "setup buffers"
    "resized cells"
    "hold cells"
    "antenna diodes"
    "port buffers"
    "synthesis buffers"
    "other cells added by the flow"
    "logic from synthesis"
}

proc clock_driver {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}

# Kind by master first, then by the names that the flow's tools give
proc cell_kind {inst master} {
    set name [$inst getName]
    switch -glob -- $master {
        sg13g2_sdf* { return "scan flops" }
        sg13g2_df* - sg13g2_dlh* - sg13g2_dll* { return "other flops and latches" }
        sg13g2_slgcp* - sg13g2_lgcp* { return "clock gates" }
        sg13g2_tie* { return "tie cells" }
        sg13g2_antenna* { return "antenna diodes" }
    }
    set buffer [regexp {^sg13g2_(buf|inv)_} $master]
    if {[regexp {^(clkbuf_|clkload|delaybuf_|clock_split_)} $name] || ($buffer && [clock_driver $inst])} {
        return "clock tree"
    }
    if {[regexp {^(place|wire|fanout|load_slew|max_cap|max_length)[0-9]+$} $name]} { return "design-rule buffers" }
    if {[regexp {^(rebuffer|split|clone|gain)[0-9]+$} $name]} { return "setup buffers" }
    set added [expr {![dict exists $::synthesized $name]}]
    if {[regexp {^hold[0-9]+$} $name] || ($added && [string match sg13g2_dlygate* $master])} { return "hold cells" }
    if {[regexp {^(input|output)[0-9]+$} $name]} { return "port buffers" }
    if {$added} { return "other cells added by the flow" }
    if {[dict get $::synthesized $name] ne $master} { return "resized cells" }
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} { return "synthesis buffers" }
    return "logic from synthesis"
}

proc cell_area {master} {
    return [expr {double([$master getWidth]) * [$master getHeight] / $::micron / $::micron}]
}

# Area by kind
foreach kind [concat $kinds {fill macros}] {
    dict set cells $kind 0
    dict set area $kind 0.0
}
set area_by_master [dict create]
set growth 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![dict exists $area_by_master $master_name]} { dict set area_by_master $master_name [cell_area $master] }
    if {[$master isBlock]} {
        set kind macros
    } elseif {[string match CORE_SPACER* [$master getType]] || [string match ENDCAP* [$master getType]]
              || [regexp {^sg13g2_(fill|decap)} $master_name]} {
        set kind fill
    } else {
        set kind [cell_kind $inst $master_name]
    }
    dict incr cells $kind
    dict set area $kind [expr {[dict get $area $kind] + [dict get $area_by_master $master_name]}]
    if {$kind eq "resized cells"} {
        set before [cell_area [$synthesis findMaster [dict get $synthesized [$inst getName]]]]
        set growth [expr {$growth + [dict get $area_by_master $master_name] - $before}]
    }
}

# Table
set total_cells 0
set total_area 0.0
foreach kind $kinds {
    incr total_cells [dict get $cells $kind]
    set total_area [expr {$total_area + [dict get $area $kind]}]
}
set out [open $::env(AREA_OUT) w]
puts $out "Standard-cell area of $::env(AREA_DB)"
puts $out "against the synthesized netlist $::env(AREA_SYNTH_DB)\n"
set row "%-30s %8s %12s %7s"
puts $out [format $row kind cells "area um2" share]
foreach kind $kinds {
    set share [expr {100.0 * [dict get $area $kind] / $total_area}]
    puts $out [format $row $kind [dict get $cells $kind] [format %.1f [dict get $area $kind]] [format %.1f%% $share]]
}
puts $out [format $row total $total_cells [format %.1f $total_area] 100.0%]
puts $out ""
puts $out [format $row "fill, tap and decap (apart)" [dict get $cells fill] [format %.1f [dict get $area fill]] ""]
puts $out [format $row "macros (apart)" [dict get $cells macros] [format %.1f [dict get $area macros]] ""]
puts $out [format "\nThe resized cells are %.1f um2 larger than their synthesized masters." $growth]
close $out
