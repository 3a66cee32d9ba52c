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

set register_mean [::register_mean_arrival]
set target [expr {$register_mean - $::sram_clock_lead}]
puts [format "SRAM clock tap: register mean %.3f ns, SRAM target %.3f ns" $register_mean $target]

# Move each SRAM clock pin up its buffer chain
set moved {}
set passed {}
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm A_CLK]
    set net [$pin getNet]
    set arrival [::clock_arrival_at $pin]
    set driver [::clock_driver $net]
    if {$driver eq ""} { error "[$inst getName] A_CLK has no driver" }

    # The last stage's wire and load delay is carried up the chain
    set stage [expr {$arrival - [::clock_arrival_at $driver]}]
    set choice $net
    while {$arrival > $target} {
        set input [::clock_buffer_input [$driver getInst]]
        if {$input eq ""} break
        set upstream [$input getNet]
        set upstream_driver [::clock_driver $upstream]
        if {$upstream_driver eq ""} break
        if {[llength [$upstream getITerms]] > 8} break
        set arrival [expr {[::clock_arrival_at $upstream_driver] + $stage}]
        set choice $upstream
        lappend passed [$driver getInst]
        set driver $upstream_driver
    }
    if {$choice ne $net} {
        $pin disconnect
        $pin connect $choice
        lappend moved [$inst getName]
    }
}

# Buffers whose output lost its last load
set removed 0
set pruning 1
while {$pruning} {
    set pruning 0
    set kept {}
    foreach inst [lsort -unique $passed] {
        set net [[$inst findITerm X] getNet]
        if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
            set pruning 1
        } else {
            lappend kept $inst
        }
    }
    set passed $kept
}
puts "SRAM clock tap: moved [llength $moved] SRAM clock pins, removed $removed buffers"

# SRAMs that share a clock net get a driver each: a copy of the net's buffer,
# driven from the same net, so that the stage count and the lead stay. Two
# SRAM clock pins 160 um apart on one net, reached through a channel, had
# 165 ps of clock slew at the typical corner against 150 (run drt-10).
set cloned 0
set shared {}
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm A_CLK] getNet]
    dict lappend shared [$net getName] [$inst findITerm A_CLK]
}
dict for {name pins} $shared {
    if {[llength $pins] < 2} continue
    set net [$block findNet $name]
    set buffer [[::clock_driver $net] getInst]
    set input [::clock_buffer_input $buffer]
    if {$input eq ""} continue
    foreach pin [lrange $pins 1 end] {
        incr cloned
        set copy [odb::dbInst_create $block [$buffer getMaster] "sram_clock_$cloned"]
        $copy setLocation {*}[$buffer getLocation]
        $copy setPlacementStatus PLACED
        set leaf [odb::dbNet_create $block "sram_clock_${cloned}_net"]
        $leaf setSigType CLOCK
        [$copy findITerm A] connect [$input getNet]
        [$copy findITerm X] connect $leaf
        $pin disconnect
        $pin connect $leaf
    }
}
global_connect
puts "SRAM clock tap: $cloned buffers added so that each SRAM clock pin has a net of its own"

estimate_parasitics -placement
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    puts [format "SRAM clock tap: %s at %.3f ns" [$inst getName] [::clock_arrival_at [$inst findITerm A_CLK]]]
}
