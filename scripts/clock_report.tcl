# Clock tree record of the functional mode: insertion delay, skew and slew at every sink
source flow/setup.tcl
source flow/checks.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/cts.odb"}]
set report_file [expr {[info exists ::env(REPORT_OUT)] ? $::env(REPORT_OUT) : "$build_dir/clock_report.tsv"}]
file delete $report_file
read_db $database
set block [ord::get_db_block]
start_items clocks

# Constraints
set_parasitics
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
# The derates are removed, so early and late arrivals agree and the figures
# are the tree's own delays.
unset_timing_derate

# Parasitics: SPEF where given (SPEF_SLOW, SPEF_FAST), else the global route, else placement
set global_routed 0
set detail_routed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getGuides]]} {
        set global_routed 1
    }
    if {[$net getWire] ne "NULL"} {
        set detail_routed 1
    }
    if {$global_routed && $detail_routed} break
}
set corners [sta::scenes]
set spef_files {}
foreach corner $corners {
    set variable SPEF_[string toupper $corner]
    if {[info exists ::env($variable)]} {
        dict set spef_files $corner $::env($variable)
    }
}
if {[dict size $spef_files]} {
    if {[dict size $spef_files] < [llength $corners]} {
        error "SPEF is given for [join [dict keys $spef_files] { and }], but the corners are [join $corners { and }]"
    }
    dict for {corner file} $spef_files {
        read_spef -corner $corner $file
    }
    set parasitics "SPEF [join [dict values $spef_files] {, }]"
} elseif {$global_routed} {
    estimate_parasitics -global_routing
    set parasitics "global route estimate"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
    if {$detail_routed} {
        puts "note: $database has routed wires, but no SPEF was given and no global route is stored"
    }
}
puts "parasitics: $parasitics"
sta::find_timing

# {clock corner ps}: late arrivals of one transition at a pin, less the time of
# the clock edge at the port. The driving cell that the SDC puts on a clock
# port is counted, because STA puts its delay on the net from the port.
proc arrivals {pin edge} {
    set found {}
    set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> corner clock mark mode]} continue
        if {$mode ne "prop"} {
            error "$clock is ideal at [get_full_name $pin]"
        }
        set source [expr {$mark eq "^" ? "rise" : "fall"}]
        lappend found [list $clock $corner [expr {1e12 * ([$path arrival] - [[sta::find_clock $clock] time $source])}]]
    }
    $paths finish
    return $found
}

# The transition at the pin that clocks the cell (falling for a negative latch)
proc active_edge {pin} {
    set active rise
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
            set active [[lindex [$edge timing_arcs] 0] from_edge_name]
            break
        }
    }
    $edges finish
    return $active
}

proc worst_slew {pin corner} {
    set vertex [lindex [$pin vertices] 0]
    set worst 0.0
    foreach edge {rise fall} {
        set text [sta::Vertex_slew_scenes_string $vertex $edge [sta::find_scenes $corner] max 0 5]
        set worst [expr {max($worst, 1e12 * [sta::time_ui_sta $text])}]
    }
    return $worst
}

# Clock buffers and inverters between a net and its port; a clock gate passes the count on
proc buffers_above {net} {
    global buffer_count
    if {$net eq "NULL"} {
        return 0
    }
    if {[info exists buffer_count($net)]} {
        return $buffer_count($net)
    }
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__(clk|buf|inv|bufinv|dly)[a-z0-9]*_[0-9]+$} $master]} {
            set count [expr {1 + [buffers_above [[$inst findITerm A] getNet]]}]
        } elseif {[string match *dlclkp* $master]} {
            set count [buffers_above [[$inst findITerm CLK] getNet]]
        }
    }
    set buffer_count($net) $count
    return $count
}

# Sinks: the register and SRAM clock pins that a clock reaches. STA does not
# count the clock gates as registers, and traces the clock through them.
set clocks [lmap clock [all_clocks] {get_name $clock}]
foreach clock $clocks {
    set sinks($clock,register) {}
    set sinks($clock,sram) {}
    set unbuffered($clock) {}
}
foreach pin [all_registers -clock_pins] {
    set cell [get_property [$pin instance] ref_name]
    if {[string match *dlclkp* $cell]} continue
    set name [get_full_name $pin]
    set kind [expr {[string match sky130_sram_* $cell] ? "sram" : "register"}]
    foreach item [arrivals $pin [active_edge $pin]] {
        lassign $item clock corner time
        if {![info exists arrival($clock,$corner,$name)] || $time > $arrival($clock,$corner,$name)} {
            set arrival($clock,$corner,$name) $time
        }
        if {![info exists pin_slew($corner,$name)]} {
            set pin_slew($corner,$name) [worst_slew $pin $corner]
        }
        if {[info exists counted($clock,$name)]} continue
        set counted($clock,$name) 1
        lappend sinks($clock,$kind) $name
        if {[buffers_above [[sta::sta_to_db_pin $pin] getNet]] == 0} {
            lappend unbuffered($clock) $name
        }
    }
}

# Expected sink classes
foreach clock $clocks {
    set count [llength $sinks($clock,register)]
    result ${clock}_registers [expr {$count > 0}] "$count flop and latch clock pins"
}
set srams {}
foreach inst [$block getInsts] {
    if {[string match sky130_sram_* [[$inst getMaster] getName]]} {
        lappend srams [$inst getName]
    }
}
# The prefetch buffer reads on port 1, so its clk1 is a sink too. The other
# clk1 pins are tied off and carry no clock.
set reached {}
foreach clock $clocks {
    lappend reached {*}$sinks($clock,sram)
}
set missing {}
foreach inst $srams {
    if {"$inst/clk0" ni $reached} {
        lappend missing $inst
    }
}
set detail "clk0 of [expr {[llength $srams] - [llength $missing]}] of [llength $srams] SRAMs on a clock"
set others [lsearch -all -inline -not -glob $reached */clk0]
if {[llength $others]} {
    append detail ", also [join $others {, }]"
}
if {[llength $missing]} {
    append detail ", unclocked: [join $missing {, }]"
}
result sram_clocks [expr {[llength $srams] > 0 && [llength $missing] == 0}] $detail

# Figures by clock and corner, in ps
proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set rows {}
foreach clock $clocks {
    if {![llength $sinks($clock,register)]} continue
    foreach corner $corners {
        set times {}
        set slowest 0.0
        foreach name [concat $sinks($clock,register) $sinks($clock,sram)] {
            if {![info exists arrival($clock,$corner,$name)]} {
                error "$name has no $clock arrival at the $corner corner"
            }
            lappend times [list $arrival($clock,$corner,$name) $name]
            if {$pin_slew($corner,$name) > $slowest} {
                set slowest $pin_slew($corner,$name)
                set slowest_pin $name
            }
        }
        set times [lsort -real -index 0 $times]
        lassign [lindex $times 0] earliest earliest_pin
        lassign [lindex $times end] latest latest_pin

        set register_times [lmap name $sinks($clock,register) {set arrival($clock,$corner,$name)}]
        set register_mean [mean $register_times]
        set register_means($clock,$corner) $register_mean
        set offsets [lmap name $sinks($clock,sram) {expr {$arrival($clock,$corner,$name) - $register_mean}}]

        set row [dict create clock $clock corner $corner sinks [llength $times] \
            registers [llength $register_times] srams [llength $offsets] \
            min $earliest mean [mean [lmap item $times {lindex $item 0}]] max $latest \
            skew [expr {$latest - $earliest}] \
            register_skew [expr {[tcl::mathfunc::max {*}$register_times] - [tcl::mathfunc::min {*}$register_times]}] \
            sram_early "" sram_late "" slew $slowest \
            earliest_pin $earliest_pin latest_pin $latest_pin slew_pin $slowest_pin]
        if {[llength $offsets]} {
            dict set row sram_early [tcl::mathfunc::min {*}$offsets]
            dict set row sram_late [tcl::mathfunc::max {*}$offsets]
        }
        lappend rows $row
    }
}

# A built tree has a clock buffer above every sink and spreads their arrivals
foreach clock $clocks {
    set total [expr {[llength $sinks($clock,register)] + [llength $sinks($clock,sram)]}]
    set bare [llength $unbuffered($clock)]
    set detail "[expr {$total - $bare}] of $total sinks behind a clock buffer"
    if {$bare} {
        append detail ", for example not [lindex $unbuffered($clock) 0]"
    }
    set flat {}
    foreach row $rows {
        if {[dict get $row clock] eq $clock && [dict get $row skew] < 0.5} {
            lappend flat [dict get $row corner]
        }
    }
    if {[llength $flat]} {
        append detail ", every sink at the same arrival at [join $flat { and }]"
    }
    result ${clock}_tree [expr {$total > 0 && $bare == 0 && [llength $flat] == 0}] $detail
}

# Tables
set columns {clock corner sinks registers srams min mean max skew register_skew sram_early sram_late slew}
proc field {row column} {
    set value [dict get $row $column]
    if {$column in {clock corner sinks registers srams} || $value eq ""} {
        return $value
    }
    return [format %.0f $value]
}

puts ""
puts "Clock tree of $database, $parasitics, times in ps"
puts "Registers are flops and latches. The SRAM offsets (early, late) are taken from the register mean."
set layout "%-9s %-6s %6s %6s %5s %6s %6s %6s %6s %8s %6s %6s %6s"
puts [format $layout clock corner sinks regs srams min mean max skew reg_skew sram_e sram_l slew]
foreach row $rows {
    puts [format $layout {*}[lmap column $columns {field $row $column}]]
}
puts ""
foreach row $rows {
    puts "[dict get $row clock] [dict get $row corner]: earliest [dict get $row earliest_pin],\
        latest [dict get $row latest_pin], worst slew at [dict get $row slew_pin]"
}

foreach clock $clocks {
    if {![llength $sinks($clock,sram)]} continue
    puts ""
    puts "SRAM clock pins on $clock, ps"
    set layout "%-45s[string repeat { %6s %7s} [llength $corners]]"
    puts [format $layout pin {*}[concat {*}[lmap corner $corners {list $corner offset}]]]
    foreach name [lsort $sinks($clock,sram)] {
        set figures {}
        foreach corner $corners {
            set time $arrival($clock,$corner,$name)
            lappend figures [format %.0f $time] [format %+.0f [expr {$time - $register_means($clock,$corner)}]]
        }
        puts [format $layout $name {*}$figures]
    }
}
puts ""

# The record is written only for a database that passes
if {$item_failures == 0} {
    set channel [open $report_file w]
    puts $channel [join [concat $columns parasitics] \t]
    foreach row $rows {
        puts $channel [join [concat [lmap column $columns {field $row $column}] [list $parasitics]] \t]
    }
    close $channel
    puts "record: $report_file"
}
finish_items
