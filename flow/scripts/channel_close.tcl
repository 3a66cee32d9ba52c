# Pin bands closed again after the clock tree and its repair
# The tree and hold repair put their buffers for the channel cells in the
# opened rows, and legalization also moved a tie, a gate and a buffer of
# another clock there (run grt-10). Such strays go back past the channel's
# mouth at their own height, and the gaps between the cells that stay are
# blocked again for the later stages.

source $::env(FLOW_SCRIPTS)/stack.tcl
close_channels
