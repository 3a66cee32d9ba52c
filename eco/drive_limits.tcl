# Capacitance and slew checks of one sign-off mode at the slow corner, on a
# routed database and its extracted parasitics, for the drive ECO
# Writes one line for each pin over a limit: "kind driver_pin limit value
# pin", where kind is capacitance (fF) or slew (ns); a slew over its limit
# at a load pin is written for the pin's driver.
# Each mode runs in a session of its own, since one session holds one set
# of constraints.
# Inputs: LIMITS_DB, LIMITS_SPEF (the slow corner's copy at maximum RC),
# LIMITS_SDC and LIMITS_OUT; SLOW_LIB_FILES from the flow.

suppress_message STA 1212
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(LIMITS_DB)
read_spef $::env(LIMITS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(LIMITS_SDC)
set_propagated_clock [all_clocks]
set_cmd_units -capacitance fF -time ns

# Pins of a report of KIND (capacitance or slew), as {pin limit value}; any
# other line is an error
proc limit_pins {kind args} {
    # the command is evaluated inside with_output_to_variable, whose own
    # variables hide this procedure's
    set command [list report_check_types -max_$kind -digits 4 {*}$args]
    sta::with_output_to_variable checks $command
    set pins {}
    foreach line [split $checks "\n"] {
        if {[regexp {^\s*$|^max (capacitance|slew)$|^Pin\s+Limit\s+(Cap|Slew)\s+Slack$|^-+$} $line]} continue
        if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\((VIOLATED|MET)\)$} $line \
                  -> pin limit value slack state]} {
            error "$kind report: unparsed line '$line'"
        }
        lappend pins [list $pin $limit $value]
    }
    return $pins
}

# The driver of a pin: the pin itself if it drives, else its net's driver
proc limit_driver {name} {
    set pin [get_pins $name]
    if {[get_property $pin direction] eq "output"} { return [get_full_name $pin] }
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] != 1} { error "slew: $name has [llength $drivers] driver pins" }
    return [get_full_name [lindex $drivers 0]]
}

set out [open $::env(LIMITS_OUT) w]
foreach kind {capacitance slew} {
    # The worst pin is read first, so that a report that the parser no
    # longer reads fails here rather than passing as a design with no
    # violation
    set worst [limit_pins $kind -max_count 1]
    if {[llength $worst] != 1} { error "$kind report: [llength $worst] pins read for the worst one" }
    set over [limit_pins $kind -violators]
    foreach entry $over {
        lassign $entry pin limit value
        puts $out [list $kind [limit_driver $pin] $limit $value $pin]
    }
    puts "$kind: [llength $over] pins over their limit in $::env(LIMITS_SDC), worst [join [lindex $worst 0] { }]"
}
close $out
