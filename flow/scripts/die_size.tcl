# Core and die from the synthesized area

source $::env(FLOW_SCRIPTS)/stack.tcl

set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {$::env(REMOVE_ABC_BUFFERS) && [string match sg13g2_buf_* [$master getName]]} {
        # the floorplan step removes synthesis buffers
        continue
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set utilization [expr {$::env(CORE_UTILIZATION_TARGET) / 100.0}]
set aspect $::env(CORE_ASPECT)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {sqrt($core_area * $aspect)}]
set core_height [expr {$core_width / $aspect}]
puts [format "Synthesized area: cells %.0f um2, macros %.0f um2; core at %.0f%%: %.1f x %.1f um" \
    $cell_area $macro_area $::env(CORE_UTILIZATION_TARGET) $core_width $core_height]

# The stacks and the free band above them must fit
set tallest 0.0
set widest 0.0
foreach engine {0 1} {
    set macros [engine_macros $engine]
    set tallest [expr {max($tallest, [stack_height $macros $::env(MACRO_CHANNEL) $::env(MACRO_CORRIDOR)])}]
    foreach inst $macros { set widest [expr {max($widest, [master_width $inst])}] }
}
set least_height [expr {$tallest + $::env(STACK_CLEARANCE)}]
set least_width [expr {max(2 * $widest + $::env(CENTER_BAND), $least_height * $aspect)}]
if {$core_height < $least_height || $core_width < $least_width} {
    puts [format "Core raised to fit the SRAM stacks: at least %.1f x %.1f um" $least_width $least_height]
    set core_height [expr {max($core_height, $least_height)}]
    set core_width [expr {max($core_width, $least_width, $core_height * $aspect)}]
}

# Snap to sites and rows
set site_width 0.48
set row_height 3.78
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]

# The outline was fixed at RTL freeze from the frozen netlist's area, and
# later netlists keep it
if {[info exists ::env(FROZEN_CORE)] && $::env(FROZEN_CORE) ne ""} {
    puts [format "Core from the synthesized area %.2f x %.2f um, kept at the frozen %s um" \
        $core_width $core_height $::env(FROZEN_CORE)]
    lassign $::env(FROZEN_CORE) core_width core_height
}
set margin_x [expr {ceil($::env(DIE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(DIE_MARGIN) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
    [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set ::env(DIE_AREA) [format "%.2f %.2f %.2f %.2f" 0 0 $die_width $die_height]
puts [format "Core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" $core_width $core_height \
    $die_width $die_height [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
