# mtd_top functional mode after the late change

source [file join [file dirname [file normalize [info script]]] .. constraints func.sdc]

# The budgets below replace the base's on the same clock and reference
# register ($core_clock), the only way /opt/signoff/sdc.tcl lets an input
# delay with a reference pin be set again.

# Sample stream, with the buffer manager farther back
set_input_delay {*}$core_clock -max 3.5 $stream_inputs
set_output_delay {*}$core_clock -max 3.5 [get_ports s_axis_tready]

# Decided-bit stream, to the ECC decoder on the east side
set_output_delay {*}$core_clock -max 3.8 $decided_outputs
set_input_delay {*}$core_clock -max 3.8 [get_ports m_axis_tready]
