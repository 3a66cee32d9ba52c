# Flow constraints: the functional mode with scan_en left free, so that
# repairs in the flow also cover the shift paths
set ::test_ports_free 1
source $::env(PROJECT_HOME)/constraints/func.sdc

# test_mode only selects the flop resets, at 0 in func and at 1 in shift, so
# neither sign-off mode times a path from it. Left free, it is timed into
# every asynchronous reset at the functional budget.
set_case_analysis 0 [get_ports test_mode]

# scan_en is 0 in func and is signed off in shift against the tester's 28 ns.
# The flow times its tree from the clock edge without the functional budget,
# so that repair does not build a fast tree that no mode needs.
set_input_delay {*}$core_clock -max 0.0 [get_ports scan_en]
