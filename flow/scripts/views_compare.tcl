# Port arcs of the Liberty view against the flat timing of the database at
# one corner, from the same SPEF and SDC

set corner $::env(VIEWS_CORNER)
set tolerance $::env(VIEWS_TOLERANCE)

# Flat design, loaded as the view's session loads it
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(VIEWS_DB)
read_sdc $::env(VIEWS_SDC)
read_spef $::env(VIEWS_SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# The model carries no clock uncertainty. With none, a path from an input
# port that arrives at time a has setup slack T - a - setup and hold slack
# a - hold, so the flat setup and hold values follow from the slacks.
set_clock_uncertainty 0 [all_clocks]
set period [get_property [get_clocks clk] period]

# Worst path from a port into a register on clk, output ports left out, since
# the model times an input against the clock only
proc worst_capture {edge port delay} {
    foreach path [find_timing_paths -${edge}_from [get_ports $port] -path_delay $delay \
                      -group_path_count 100 -endpoint_path_count 1 -sort_by_slack] {
        if {[$path is_output_delay]} continue
        if {[get_name [get_property $path endpoint_clock]] ne "clk"} continue
        return $path
    }
    error "no path from $port into a register on clk"
}

proc port_arrival {path index} {
    return [get_property [lindex [get_property $path points] $index] arrival]
}

proc flat_arcs {} {
    set values {}
    foreach port $::env(VIEWS_INPUTS) {
        foreach edge {rise fall} {
            set path [worst_capture $edge $port max]
            dict set values "$port setup $edge" [expr {$::period - [get_property $path slack] - [port_arrival $path 0]}]
            set path [worst_capture $edge $port min]
            dict set values "$port hold $edge" [expr {[port_arrival $path 0] - [get_property $path slack]}]
        }
    }
    foreach port $::env(VIEWS_OUTPUTS) {
        foreach edge {rise fall} {
            set path [lindex [find_timing_paths -${edge}_to [get_ports $port] -path_delay max] 0]
            if {$path eq ""} { error "no path to $port" }
            dict set values "$port clock-to-output $edge" [port_arrival $path end]
        }
    }
    return $values
}

# write_timing_model sets the SDC's derates aside while it writes the model,
# so the model is held against the flat timing without them. The timing with
# them is listed beside it: the chip's derates act on the clock-to-output arcs
# but not on setup and hold, which lose the derates of the clock tree inside.
set derated [flat_arcs]
unset_timing_derate
set flat [flat_arcs]

# Model
set lib_file [open $::env(VIEWS_LIB)]
set lib_text [read $lib_file]
close $lib_file

# A port's arc on clk in the model: the constraint of a setup or hold arc, or
# the clock-to-output delay at the load, interpolated in the delay table as
# the chip's timing does. The chip's timing adds the output pin's own
# capacitance in the model to the load on the port.
proc model_arc {port type edge load} {
    set start [string first "pin(\"$port\")" $::lib_text]
    if {$start < 0} { error "no pin $port in $::env(VIEWS_LIB)" }
    set end [string first "pin(\"" $::lib_text [expr {$start + 1}]]
    set pin_text [string range $::lib_text $start [expr {$end < 0 ? "end" : $end}]]
    foreach timing [lrange [split [string map {timing() \x01} $pin_text] \x01] 1 end] {
        if {![regexp {related_pin : "clk";} $timing]} continue
        if {![regexp "timing_type : $type;" $timing]} continue
        if {[regexp [format {%s_constraint\(scalar\) \{\s*values\("([^"]+)"\)} $edge] $timing -> value]} {
            return $value
        }
        set pattern [format {cell_%s\(\w+\) \{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\)} $edge]
        if {![regexp $pattern $timing -> loads delays]} {
            error "no $edge value in the $type arc of $port"
        }
        if {![regexp {capacitance : ([0-9.eE+-]+);} $pin_text -> pin_load]} {
            error "no capacitance at $port in $::env(VIEWS_LIB)"
        }
        set load [expr {$load + $pin_load}]
        set loads [split [string map {" " ""} $loads] ,]
        set delays [split [string map {" " ""} $delays] ,]
        set i 1
        while {$i < [llength $loads] - 1 && $load > [lindex $loads $i]} { incr i }
        lassign [lrange $loads [expr {$i - 1}] $i] x0 x1
        lassign [lrange $delays [expr {$i - 1}] $i] y0 y1
        return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
    }
    error "no $type arc from clk at $port in $::env(VIEWS_LIB)"
}

# Comparison
set arc_types {setup setup_rising hold hold_rising clock-to-output rising_edge}
puts [format "%-18s %-22s %9s %9s %9s %14s" port arc Liberty flat difference "with derates"]
set failures 0
dict for {key flat_value} $flat {
    lassign $key port arc edge
    set load 0.0
    if {$arc eq "clock-to-output"} {
        # The SDC's load on the port, in farads, where the table's index is in pF
        set load [expr {([sta::port_ext_pin_cap [get_ports $port] max] + [sta::port_ext_wire_cap [get_ports $port] max]) * 1e12}]
    }
    set model_value [model_arc $port [dict get $arc_types $arc] $edge $load]
    set diff [expr {$model_value - $flat_value}]
    set mark ""
    if {abs($diff) > $tolerance} {
        set mark "  FAIL"
        incr failures
    }
    puts [format "%-18s %-22s %9.3f %9.3f %6.1f ps %14.3f%s" $port "$arc $edge" $model_value $flat_value \
              [expr {round($diff * 10000) / 10.0}] [dict get $derated $key] $mark]
}
if {$failures} {
    puts "VIEWS COMPARE FAIL: $failures of [dict size $flat] arcs differ by more than [expr {$tolerance * 1000}] ps ($corner, $::env(VIEWS_LIB))"
    exit 1
}
puts "VIEWS COMPARE PASS: every arc within [expr {$tolerance * 1000}] ps ($corner, $::env(VIEWS_LIB))"
