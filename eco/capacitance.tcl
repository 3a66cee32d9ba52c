# Capacitance check of one sign-off mode at the slow corner, on a routed
# database and its extracted parasitics, for the drive ECO
# Writes one line for each driver pin over its limit: "pin limit_fF cap_fF".
# Each mode runs in a session of its own, since one session holds one set
# of constraints.
# Inputs: CAP_DB, CAP_SPEF (the slow corner's copy at maximum RC), CAP_SDC
# and CAP_OUT; SLOW_LIB_FILES from the flow.

suppress_message STA 1212
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(CAP_DB)
read_spef $::env(CAP_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CAP_SDC)
set_propagated_clock [all_clocks]
set_cmd_units -capacitance fF -digits 3

# Pins of a capacitance report, as {pin limit cap}; any other line is an
# error
proc capacitance_pins {args} {
    # the command is evaluated inside with_output_to_variable, whose own
    # variables hide this procedure's
    set command [list report_check_types -max_capacitance {*}$args]
    sta::with_output_to_variable checks $command
    set pins {}
    foreach line [split $checks "\n"] {
        if {[regexp {^\s*$|^max capacitance$|^Pin\s+Limit\s+Cap\s+Slack$|^-+$} $line]} continue
        if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\((VIOLATED|MET)\)$} $line \
                  -> pin limit cap slack state]} {
            error "capacitance report: unparsed line '$line'"
        }
        lappend pins [list $pin $limit $cap]
    }
    return $pins
}

# The worst pin is read first, so that a report that the parser no longer
# reads fails here rather than passing as a design with no violation
set worst [capacitance_pins -max_count 1]
if {[llength $worst] != 1} { error "capacitance report: [llength $worst] pins read for the worst one" }
set over [capacitance_pins -violators]
set out [open $::env(CAP_OUT) w]
foreach entry $over { puts $out [join $entry " "] }
close $out
puts "capacitance: [llength $over] pins over their limit in $::env(CAP_SDC), worst [join [lindex $worst 0] { }]"
