# Clock tree, then timing repair against budgets that follow the tree
source flow/setup.tcl
source flow/checks.tcl
read_db $build_dir/placed.odb
set_parasitics
read_constraints constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set_max_delay 40.0 -from [get_ports scan_en]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer
set_dont_use $dont_use_cells
set_placement_padding -masters $tie_cell -left 1 -right 1

# SRAM clock pins leave the tree builder's macro tree
set block [ord::get_db_block]
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk0]
        lappend sram_clock_pins $pin
        $pin disconnect
    }
}

clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -sink_clustering_enable

# Each SRAM clock pin joins the nearest leaf of the register tree
proc nearest_leaf_net {pin} {
    lassign [$pin getAvgXY] ok x y
    set best ""
    set best_distance 1e18
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clkbuf_leaf_*_clk_regs [$inst getName]]} continue
        set box [$inst getBBox]
        set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [[$inst findITerm X] getNet]
        }
    }
    return $best
}
foreach pin $sram_clock_pins {
    set net [nearest_leaf_net $pin]
    $pin connect $net
    puts "[[$pin getInst] getName]/clk0 on [$net getName]"
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets

# The builder can leave a small gated net as one leaf over a millimetre
# (u_window's deck 1 bank, 12 sinks behind one clkbuf_16, 481 ps at tt in
# run 06). The sinks of a leaf that sees more than 0.145 ns at ss on
# placement estimates are cut in halves along the longer axis until each
# group spans at most 200 um (a compact leaf is cut in two), and each group
# gets a clkbuf_8 at the sink nearest its centre, since a centre can fall
# in a macro and the legalizer then moves the buffer far away. Routed
# leaves came out up to 1.65 times slower than their estimate and tt is
# about 1.6 times faster than ss, so the routed slew stays under the 150 ps
# limit at tt.
proc sink_groups {loads span} {
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $loads] < 2 || $dx + $dy <= $span} {
        return [list $loads]
    }
    set loads [lsort -real -index [expr {$dx >= $dy ? 1 : 2}] $loads]
    set half [expr {[llength $loads] / 2}]
    return [concat [sink_groups [lrange $loads 0 [expr {$half - 1}]] $span] \
                   [sink_groups [lrange $loads $half end] $span]]
}

proc split_clock_leaves {limit span reach} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set nets [dict create]
    set boxes [dict create]
    foreach pin [get_pins -of_objects [all_registers] -filter "is_clock==1"] {
        set name [get_full_name [get_nets -of_objects $pin]]
        if {[get_property $pin slew_max] > $limit} {
            dict set nets $name 1
        }
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
        if {[dict exists $boxes $name]} {
            lassign [dict get $boxes $name] x0 y0 x1 y1
            dict set boxes $name [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
        } else {
            dict set boxes $name [list $x $y $x $y]
        }
    }

    # A leaf whose sinks lie far apart is cut whatever its estimate. In run
    # 12 each history deck's leaf joined three word registers and the
    # hist_recent register 420 to 460 um away. Estimated at 0.131 to
    # 0.140 ns, one of them was routed round the history and reached
    # 155 ps at tt.
    dict for {name box} $boxes {
        lassign $box x0 y0 x1 y1
        set driver [get_pins -quiet -of_objects [get_nets $name] -filter "direction==output"]
        if {[llength $driver] == 1 && [string match *clkbuf* [get_property [get_cells -of_objects $driver] ref_name]] &&
            ($x1 - $x0 + $y1 - $y0) / double($dbu) > $reach} {
            dict set nets $name 1
        }
    }
    set index 0
    dict for {name _} $nets {
        # A net that also drives clock buffers is a branch with a few
        # registers on it. Only its registers are grouped, because a buffer
        # in front of the branch's leaf buffers loads it far more (run 09:
        # a clkbuf_8 driving eight clkbuf_16 and one flop, 220.6 ps at tt).
        set loads {}
        set branch 0
        foreach pin [get_pins -of_objects [get_nets $name] -filter "direction==input"] {
            if {![get_property $pin is_clock]} {
                set branch 1
                continue
            }
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
            lappend loads [list $pin [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        }
        if {[llength $loads] < 1 || (!$branch && [llength $loads] < 2)} continue
        set groups [sink_groups $loads $span]
        if {!$branch && [llength $groups] < 2} {
            set sorted [lsort -real -index 1 $loads]
            set half [expr {[llength $sorted] / 2}]
            set groups [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
        }
        foreach group $groups {
            set x [expr {[::tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
            set y [expr {[::tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
            set nearest [lindex [lsort -real -index 0 [lmap load $group {
                list [expr {abs([lindex $load 1] - $x) + abs([lindex $load 2] - $y)}] [lindex $load 1] [lindex $load 2]
            }]] 0]
            insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -load_pins [lmap load $group {lindex $load 0}] \
                -location [lrange $nearest 1 2] -buffer_name clock_split -net_name clock_split_net
            incr index
        }
        puts "clock leaf $name: [llength $loads] sinks in [llength $groups] groups"
    }
    puts "clock leaves: [dict size $nets] over $limit ns or $reach um, $index buffers inserted"
}

estimate_parasitics -placement
split_clock_leaves 0.145 200.0 300.0
detailed_placement

# Gated banks that see the clock well before the ungated registers get
# delay cells at their gate's clock input. The tree builder hangs the large
# gated banks of u_window (240 and 280 registers a deck) high on the main
# tree, so on run 09's placement they came out up to 0.84 ns before the
# ungated registers' mean at ss, and every path out of them needed hold
# buffers. Late banks (the register file's small counter banks behind deep
# leaves) are left as they are: moving their gates up the tree piled them
# onto a few delay nets and left the skew worse.
proc gate_of {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match *dlclkp* [[$inst getMaster] getName]]} {
            return $inst
        }
        set input [$inst findITerm A]
        if {$input ne "NULL"} {
            return [gate_of [$input getNet]]
        }
    }
    return ""
}

# Mean late arrival at the flops behind each clock gate, in ns; the
# ungated flops are listed under the empty name
proc bank_arrivals {} {
    set sums [dict create]
    set counts [dict create]
    foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "is_clock==1"] {
        set cell [get_property [$pin instance] ref_name]
        if {[string match *dlclkp* $cell] || [string match sky130_sram_* $cell]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e3} {
            error "no clock arrival at [get_full_name $pin]: $arrival"
        }
        set gate [gate_of [[sta::sta_to_db_pin $pin] getNet]]
        set name [expr {$gate eq "" ? "" : [$gate getName]}]
        if {![dict exists $sums $name]} {
            dict set sums $name 0.0
        }
        dict incr counts $name
        dict set sums $name [expr {[dict get $sums $name] + $arrival}]
    }
    set means [dict create]
    dict for {name sum} $sums {
        dict set means $name [expr {$sum / [dict get $counts $name]}]
    }
    return $means
}

proc balance_gated_banks {margin rounds} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inserted 0
    for {set round 1} {$round <= $rounds} {incr round} {
        estimate_parasitics -placement
        set means [bank_arrivals]
        set target [dict get $means ""]
        set early 0
        dict for {name mean} $means {
            set deficit [expr {$target - $mean}]
            if {$name eq "" || $deficit <= $margin} continue
            if {$deficit > 0.6} {
                set cell sky130_fd_sc_hd__clkdlybuf4s50_1
            } elseif {$deficit > 0.35} {
                set cell sky130_fd_sc_hd__clkdlybuf4s25_1
            } else {
                set cell sky130_fd_sc_hd__clkdlybuf4s15_2
            }
            lassign [[[$block findInst $name] findITerm CLK] getAvgXY] ok x y
            insert_buffer -buffer_cell $cell -load_pins [get_pins $name/CLK] \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name clock_delay -net_name clock_delay_net
            puts [format "clock gate %s: %.3f ns before the ungated mean, %s added" $name $deficit $cell]
            incr early
            incr inserted
        }
        if {!$early} break
    }
    puts "gated banks: $inserted delay cells"
}

balance_gated_banks 0.1 6
detailed_placement

# Port budgets count from the tree's mean arrival, so the SDC is read again
set ::clock_tree_built 1
read_constraints constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set_max_delay 40.0 -from [get_ports scan_en]
estimate_parasitics -placement

repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose
check_endpoints

report_clock_skew
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
write_db $build_dir/cts.odb
