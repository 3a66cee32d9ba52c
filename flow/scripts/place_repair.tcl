# Setup repair at placement
# The stock place stage only repairs slew, capacitance and fanout. Setup is
# repaired here, ahead of legalization, so that the placed slack is the one
# the tree starts from. Hold waits for the built tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(PLACE_REPAIR_TNS) -verbose
report_worst_slack -max -digits 3
report_tns -digits 3
