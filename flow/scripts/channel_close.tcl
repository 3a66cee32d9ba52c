# Pin bands closed again after the clock tree and its repair
# The tree and hold repair put their buffers for the channel cells in the
# opened rows, and legalization also moved a tie, a gate and a buffer of
# another clock there (run grt-10). Such strays go back past the channel's
# mouth at their own height, and the gaps between the cells that stay are
# blocked again for the later stages.

source $::env(FLOW_SCRIPTS)/stack.tcl

set moved 0
foreach engine {0 1} {
    foreach channel [engine_channels $engine] {
        lassign $channel x1 y1 x2 y2
        lassign [channel_contents $channel] inside strays
        foreach inst $strays {
            set box [$inst getBBox]
            set x [expr {$engine == 0 ? $x2 + 10.0 : $x1 - 10.0 - [microns [$box getDX]]}]
            $inst setLocation [dbu $x] [$box yMin]
            incr moved
        }
    }
}
puts "channel cells: $moved strays taken out of the channels"
block_channel_gaps
detailed_placement
