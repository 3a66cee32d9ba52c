# Flow constraints: the functional mode with scan_en and test_mode left free,
# so that repairs in the flow also cover the shift paths
set ::test_ports_free 1
source $::env(PROJECT_HOME)/constraints/func.sdc
