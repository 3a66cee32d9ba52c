# SRAM clocks ahead of the registers
# The tree builder balances the SRAM clock pins against the registers with
# chains of delay buffers. Each SRAM is moved up its chain to the net that
# clocks it about 0.5 ns before the mean register arrival, which gives the
# read path time and cancels most of the input hold. Buffers left without a
# load are removed.

set ::sram_clock_lead 0.5
set block [ord::get_db_block]

source [file join [file dirname [info script]] clock_arrival.tcl]

proc ::clock_buffer_input {inst} {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} { return "" }
    return [$inst findITerm A]
}

# Moves a clock pin up its buffer chain until it is clocked by the target,
# carrying the last stage's wire and load delay up the chain, and returns
# the number of stages it went up
proc ::clock_tap_walk {pin target} {
    set net [$pin getNet]
    set arrival [::clock_arrival_at $pin]
    set driver [::clock_driver $net]
    if {$driver eq ""} { error "[[$pin getInst] getName] has no clock driver" }
    set stage [expr {$arrival - [::clock_arrival_at $driver]}]
    set choice $net
    set stages 0
    while {$arrival > $target} {
        set input [::clock_buffer_input [$driver getInst]]
        if {$input eq ""} break
        set upstream [$input getNet]
        set upstream_driver [::clock_driver $upstream]
        if {$upstream_driver eq ""} break
        if {[llength [$upstream getITerms]] > 8} break
        set arrival [expr {[::clock_arrival_at $upstream_driver] + $stage}]
        set choice $upstream
        incr stages
        set driver $upstream_driver
    }
    if {$choice ne $net} {
        $pin disconnect
        $pin connect $choice
    }
    return $stages
}

set register_mean [::register_mean_arrival]
set target [expr {$register_mean - $::sram_clock_lead}]
puts [format "SRAM clock tap: register mean %.3f ns, SRAM target %.3f ns" $register_mean $target]

# SRAM clock pins up their chains
foreach inst [::srams] {
    ::clock_tap_walk [$inst findITerm A_CLK] $target
}

# One clock buffer for each SRAM under its clock pin
# The tap left SRAM clock pins on buffers up to 960 um away, or two SRAMs
# 160 um apart on one net, with up to 258 ps of clock slew at the typical
# corner against 150 (runs drt-10 and cts-11), and a pin lies up to 500 um
# inside its channel. Each SRAM gets a buffer of its own in the pin rows
# under its clock pin, which are open for the tree: the buffer that drove it
# moves there if the SRAM was its only load, and a copy of it is made there
# otherwise, driven from the same net.
set pin_moved 0
set pin_added 0
set pin_buffers {}
foreach inst [::srams] {
    set pin [$inst findITerm A_CLK]
    set net [$pin getNet]
    set buffer [[::clock_driver $net] getInst]
    set input [::clock_buffer_input $buffer]
    if {$input eq ""} continue

    set master [$buffer getMaster]
    set macro [$inst getBBox]
    lassign [$pin getAvgXY] found pin_x pin_y
    set x [expr {$pin_x - [$master getWidth] / 2}]
    if {$pin_y - [$macro yMin] < [$macro yMax] - $pin_y} {
        set y [expr {[$macro yMin] - [$master getHeight]}]
    } else {
        set y [$macro yMax]
    }

    if {[llength [$net getITerms]] == 2} {
        $buffer setLocation $x $y
        incr pin_moved
        lappend pin_buffers $inst $buffer
        continue
    }
    incr pin_added
    set copy [odb::dbInst_create $block $master "sram_clock_buffer_$pin_added"]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    set leaf [odb::dbNet_create $block "sram_clock_buffer_${pin_added}_net"]
    $leaf setSigType CLOCK
    [$copy findITerm A] connect [$input getNet]
    [$copy findITerm X] connect $leaf
    $pin disconnect
    $pin connect $leaf
    lappend pin_buffers $inst $copy
}
global_connect
puts "SRAM clock tap: $pin_moved buffers moved and $pin_added added under the SRAM clock pins"

# Their long input wires make the SRAMs later, so each such buffer's input
# goes up the chain in turn
estimate_parasitics -placement
set walked 0
foreach {inst buffer} $pin_buffers {
    set late [expr {[::clock_arrival_at [$inst findITerm A_CLK]] - $target}]
    if {$late <= 0.0} continue
    set input [$buffer findITerm A]
    if {[::clock_tap_walk $input [expr {[::clock_arrival_at $input] - $late}]] > 0} { incr walked }
}
puts "SRAM clock tap: $walked SRAM clock buffers moved up their chains"

# Clock buffers whose output lost its last load
set removed 0
set pruning 1
while {$pruning} {
    set pruning 0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
            set pruning 1
        }
    }
}
puts "SRAM clock tap: $removed buffers left without a load removed"

estimate_parasitics -placement
foreach inst [::srams] {
    set pin [$inst findITerm A_CLK]
    puts [format "SRAM clock tap: %s at %.3f ns" [$inst getName] [::clock_arrival_at $pin]]
}
