# Clock cells, flops and the change count of an ECO database against its
# base. Usage, from the project's root:
#   COMPARE_BASE=base.odb COMPARE_CHANGED=changed.odb [COMPARE_LIMIT_PCT=3]
#   openroad -exit -no_splash eco/compare_databases.tcl

set limit [expr {[info exists ::env(COMPARE_LIMIT_PCT)] ? $::env(COMPARE_LIMIT_PCT) : 3.0}]
set clock_ports {clk reg_clk}

proc load_block {path} {
    if {![file exists $path]} { error "no database at $path" }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    return [[$db getChip] getBlock]
}

proc is_register {master} { regexp {^sg13g2_(s?df|dl[hl])} [$master getName] }
proc is_clock_gate {master} { regexp {^sg13g2_s?lgcp} [$master getName] }
proc is_clock_repeater {master} { regexp {^sg13g2_(buf|inv|dlygate)} [$master getName] }

# Taps, fill, decap and antenna diodes are no standard cells here
proc is_standard {master} {
    if {[$master getType] ne "CORE"} { return 0 }
    return [expr {![regexp {(fill|decap|antenna|tap)} [$master getName]]}]
}

proc cell_place {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Buffers, inverters and gates from the clock ports down to the sinks
proc clock_cells {block ports} {
    set found {}
    set nets {}
    foreach port $ports {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL"} { error "no clock port $port" }
        lappend nets [$bterm getNet]
    }
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {!([is_clock_repeater $master] || [is_clock_gate $master])} continue
            if {[is_clock_gate $master] && [[$iterm getMTerm] getName] ne "CLK"} continue
            dict set found [$inst getName] [cell_place $inst]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} { lappend nets [$output getNet] }
            }
        }
    }
    return $found
}

proc registers {block} {
    set found {}
    foreach inst [$block getInsts] {
        if {[is_register [$inst getMaster]]} { dict set found [$inst getName] [cell_place $inst] }
    }
    return $found
}

set base [load_block $::env(COMPARE_BASE)]
set changed [load_block $::env(COMPARE_CHANGED)]
set failures {}

# Clock cells and registers
foreach {kind base_cells changed_cells} [list \
    "clock cell" [clock_cells $base $clock_ports] [clock_cells $changed $clock_ports] \
    "register" [registers $base] [registers $changed]] {
    set differ 0
    dict for {name place} $base_cells {
        if {![dict exists $changed_cells $name]} {
            lappend failures "$kind $name is gone"
            incr differ
        } elseif {[dict get $changed_cells $name] ne $place} {
            lappend failures "$kind $name was [join $place { }], is [join [dict get $changed_cells $name] { }]"
            incr differ
        }
    }
    dict for {name place} $changed_cells {
        if {![dict exists $base_cells $name]} {
            lappend failures "$kind $name is new"
            incr differ
        }
    }
    puts [format "%ss: %d in the base, %d in the change, %d differ in master, place or orientation" \
        $kind [dict size $base_cells] [dict size $changed_cells] $differ]
}

# Change count
set before {}
foreach inst [$base getInsts] {
    if {[is_standard [$inst getMaster]]} { dict set before [$inst getName] [cell_place $inst] }
}
set added 0
set resized 0
set moved 0
foreach inst [$changed getInsts] {
    if {![is_standard [$inst getMaster]]} continue
    set name [$inst getName]
    if {![dict exists $before $name]} {
        incr added
        continue
    }
    set place [dict get $before $name]
    set now [cell_place $inst]
    if {[lindex $place 0] ne [lindex $now 0]} {
        incr resized
    } elseif {$place ne $now} {
        incr moved
    }
}
set removed 0
dict for {name place} $before {
    if {[$changed findInst $name] eq "NULL"} { incr removed }
}
set total [dict size $before]
set share [expr {100.0 * ($added + $resized + $moved + $removed) / $total}]
puts "standard cells leave out taps, fill, decap and antenna diodes"
puts [format "standard cells: %d in the base, %d added, %d resized, %d moved, %d removed, %.3f%% changed (limit %.1f%%)" \
    $total $added $resized $moved $removed $share $limit]
if {$share > $limit} { lappend failures [format "%.3f%% of the standard cells changed, over %.1f%%" $share $limit] }

foreach failure [lrange $failures 0 19] { puts "FAIL $failure" }
if {[llength $failures] > 20} { puts "FAIL ... and [expr {[llength $failures] - 20}] more" }
if {[llength $failures]} {
    puts "COMPARE FAIL"
    exit 1
}
puts "COMPARE PASS"
