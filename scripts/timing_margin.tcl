# Worst setup paths of clk in the functional mode, split into logic, fanout tree, wire and skew, by register bank
source flow/setup.tcl
source flow/checks.tcl
if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
    error "timing margin: CHECK_DB must name a database"
}
set database $::env(CHECK_DB)
set report_out [expr {[info exists ::env(REPORT_OUT)] ? $::env(REPORT_OUT) : "$build_dir/timing_margin"}]
set corners [sta::scenes]
if {[llength $corners] != 1} {
    error "timing margin: load one Liberty corner (TIMING_CORNERS=slow), not [join $corners { and }]"
}
set corner [lindex $corners 0]
read_db $database
set block [ord::get_db_block]

# Clocks propagate once CTS has put its buffers on clk. CLOCKS can force either mode.
set clock_mode ideal
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[string match clkbuf_* [[$iterm getInst] getName]]} {
        set clock_mode propagated
    }
}
set clock_mode [expr {[info exists ::env(CLOCKS)] ? $::env(CLOCKS) : $clock_mode}]
if {$clock_mode ni {ideal propagated}} {
    error "timing margin: CLOCKS must be ideal or propagated"
}
set ::clock_tree_built [expr {$clock_mode eq "propagated"}]

set_parasitics
read_constraints constraints/func.sdc

# Parasitics: SPEF of the corner, else the global route, else placement
set global_routed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [llength [$net getGuides]]} {
        set global_routed 1
        break
    }
}
set spef_variable SPEF_[string toupper $corner]
if {[info exists ::env($spef_variable)]} {
    read_spef -corner $corner $::env($spef_variable)
    set parasitics "SPEF $::env($spef_variable)"
} elseif {$global_routed} {
    estimate_parasitics -global_routing
    set parasitics "global route estimate"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
puts "parasitics: $parasitics, clocks $clock_mode"

proc ns {seconds} {
    return [expr {1e9 * $seconds}]
}

# Clock, source edge and arrival in ns after that edge, from a clock path at a register pin
proc clock_arrival {path} {
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> clock mark mode]} {
        error "timing margin: no clock arrival at [get_full_name [$path pin]] (tag [$path tag])"
    }
    # The arrival that STA stores at the pins of an ideal clock is not the
    # one its paths use, which starts at the edge (func.sdc sets no latency).
    if {$mode eq "ideal"} {
        return [list $clock $mark 0.0]
    }
    set edge [expr {$mark eq "^" ? "rise" : "fall"}]
    return [list $clock $mark [ns [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]]]
}

proc launch_arrival {pin clock mark} {
    set vertex [lindex [$pin vertices] 0]
    foreach transition {rise fall} {
        set path [sta::vertex_worst_arrival_path_rf $vertex $transition max]
        if {$path eq "NULL"} continue
        lassign [clock_arrival $path] found_clock found_mark time
        if {$found_clock eq $clock && $found_mark eq $mark} {
            return $time
        }
    }
    error "timing margin: $clock does not reach [get_full_name $pin]"
}

proc net_fanout {pin} {
    set loads 0
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
        set other [$pins next]
        if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
            incr loads
        }
    }
    $pins finish
    return $loads
}

# One row from a path end
proc path_row {path_end} {
    set points [get_property $path_end points]
    set start [[lindex $points 0] pin]
    set end [[lindex $points end] pin]
    if {$start eq "NULL" || $end eq "NULL"} {
        error "timing margin: a path to [get_full_name [$path_end pin]] has an unresolved pin"
    }
    set row [dict create slack [ns [$path_end slack]] endpoint [get_full_name $end] end_pin $end \
        depth 0 buffers 0 tree 0.0 logic 0.0 wire 0.0 skew n/a fanout 0 fanout_net ""]
    set start_tag [[[$path_end path] start_path] tag]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} $start_tag -> clock mark]} {
        error "timing margin: no launch clock for [get_full_name $start] (tag $start_tag)"
    }

    if {[$start is_top_level_port]} {
        set name [get_full_name $start]
        dict set row startpoint $name
        dict set row unit (port)
        dict set row bank [regsub -all {\[[0-9]+\]} $name ""]
        set launch [ns [[lindex $points 0] arrival]]
    } else {
        # The launch clock pin follows the start pin in the path's own pin list
        set instance [$start instance]
        set pins [[$path_end path] pins]
        set clock_pin [lindex $pins [expr {[lsearch -exact $pins $start] + 1}]]
        if {$clock_pin eq "" || [$clock_pin instance] ne $instance} {
            error "timing margin: no launch clock pin for [get_full_name $start]"
        }
        set name [get_full_name $instance]
        set bank [regsub -all {\[[0-9]+\]} [regsub {\$_.*$} $name ""] ""]
        dict set row startpoint $name
        dict set row bank $bank
        dict set row unit [expr {[string first . $bank] < 0 ? "(top)" : [regsub {\.[^.]*$} $bank ""]}]
        set launch [launch_arrival $clock_pin $clock $mark]
        dict set row logic [expr {[ns [[lindex $points 0] arrival]] - $launch}]
        if {[dict get $row logic] < 0 || [dict get $row logic] > [get_property [get_clocks $clock] period]} {
            error "timing margin: clock-to-output of [get_full_name $start] is [dict get $row logic] ns"
        }
        set target [$path_end target_clk_path]
        if {$target ne "NULL"} {
            dict set row skew [expr {[lindex [clock_arrival $target] 2] - $launch}]
        }
    }

    # Cell arcs run from a load pin to a driver of the same instance, wires the
    # other way. Synthesized and repair buffers and inverters form the tree.
    set previous ""
    foreach point $points {
        set pin [$point pin]
        if {$pin eq "NULL"} {
            error "timing margin: a path to [dict get $row endpoint] has an unresolved pin"
        }
        set time [ns [$point arrival]]
        if {$previous ne ""} {
            set delay [expr {$time - $previous_time}]
            if {[$pin is_driver] && ![$pin is_top_level_port] && [$previous instance] eq [$pin instance]} {
                if {[regexp {__(clk)?(buf|inv)_[0-9]+$} [get_property [$pin instance] ref_name]]} {
                    dict incr row buffers
                    dict set row tree [expr {[dict get $row tree] + $delay}]
                } else {
                    dict incr row depth
                    dict set row logic [expr {[dict get $row logic] + $delay}]
                }
            } else {
                dict set row wire [expr {[dict get $row wire] + $delay}]
            }
        }
        if {[$pin is_driver]} {
            set fanout [net_fanout $pin]
            if {$fanout > [dict get $row fanout]} {
                dict set row fanout $fanout
                set net [$pin net]
                dict set row fanout_net [expr {$net eq "NULL" ? [get_full_name $pin] : [get_full_name $net]}]
            }
        }
        set previous $pin
        set previous_time $time
    }
    dict set row launch $launch
    dict set row arrival $time
    return $row
}

# Worst endpoints of the clk group, one path each
set path_count 200
set path_ends [find_timing_paths -path_delay max -path_group clk -group_path_count $path_count \
    -endpoint_path_count 1 -sort_by_slack]
set rows {}
set skipped 0
foreach path_end $path_ends {
    if {[$path_end is_unconstrained] || [$path_end is_path_delay] || [$path_end check_role] ni {setup "output setup"}
        || [get_name [$path_end target_clk]] ne "clk"} {
        incr skipped
        continue
    }
    lappend rows [path_row $path_end]
}
if {![llength $rows]} {
    error "timing margin: no setup paths of clk in $database"
}
puts "paths: [llength $rows] of clk, $skipped others left out"

proc figure {row column} {
    set value [dict get $row $column]
    if {$column in {slack tree logic wire skew launch arrival} && $value ne "n/a"} {
        return [format %.3f $value]
    }
    return $value
}

file mkdir [file dirname $report_out]
set columns {slack startpoint endpoint unit bank depth buffers tree logic wire skew fanout fanout_net launch arrival}
set channel [open $report_out.tsv w]
puts $channel [join $columns \t]
foreach row $rows {
    puts $channel [join [lmap column $columns {figure $row $column}] \t]
}
close $channel

# Groups by unit and bank; the rows are in slack order, so a group's first row is its worst
set groups [dict create]
foreach row $rows {
    set key [list [dict get $row unit] [dict get $row bank]]
    if {![dict exists $groups $key]} {
        dict set groups $key [dict merge $row {count 0}]
    }
    dict set groups $key count [expr {[dict get $groups $key count] + 1}]
}
set group_columns {unit bank count slack depth buffers tree logic wire skew fanout fanout_net endpoint}
set channel [open $report_out.groups.tsv w]
puts $channel [join $group_columns \t]
dict for {key group} $groups {
    puts $channel [join [lmap column $group_columns {figure $group $column}] \t]
}
close $channel

# Summary with the full report of each of the worst groups' worst path
tee -quiet -variable design_slack {report_worst_slack -max -digits 3}
set channel [open $report_out.txt w]
puts $channel "Setup paths of clk in the functional mode, $database"
puts $channel "Corner $corner, $parasitics, clocks $clock_mode[expr {$clock_mode eq "ideal" ? " (skew is 0)" : ""}]"
puts $channel "[llength $rows] endpoints, slack [figure [lindex $rows 0] slack] to [figure [lindex $rows end] slack] ns; design [string trim $design_slack] ns"
puts $channel "Delays in ns. The tree counts buffers and inverters, logic every other cell from clock-to-Q on."
puts $channel "A path from a port has no skew (n/a), and its input delay and driver count as launch."
puts $channel ""
set layout "%-32s %-44s %5s %7s %5s %4s %6s %6s %6s %6s %6s  %s"
puts $channel [format $layout unit bank count slack depth bufs tree logic wire skew fanout net]
dict for {key group} $groups {
    puts $channel [format $layout {*}[lmap column {unit bank count slack depth buffers tree logic wire skew fanout fanout_net} {figure $group $column}]]
}

# The clk and ring_clk crossings are all bounded by set_max_delay, so the
# warning that they have no common period, already in the log, is left out here.
suppress_message STA 1010
set shown 0
dict for {key group} $groups {
    if {[incr shown] > 8} break
    tee -quiet -variable text [list report_checks -path_delay max -path_group clk -to [dict get $group end_pin] \
        -format full_clock_expanded -fields {fanout cap slew input_pins} -digits 3]
    puts $channel "\n[join $key { }]: [dict get $group count] endpoints\n$text"
}
close $channel
puts "report: $report_out.txt, $report_out.tsv, $report_out.groups.tsv"
