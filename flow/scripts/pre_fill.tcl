# Ahead of fill
source $::env(FLOW_SCRIPTS)/eco.tcl

# Channel gaps opened for fill
# The blockages between channel cells left gaps of one site without fill,
# where the NWell of the cells on either side stood 0.48 um apart against
# the 0.62 um of rule NW.b (170 markers in run signoff-5), so fill goes
# into every gap of the pin rows.
source $::env(FLOW_SCRIPTS)/channel_open.tcl
