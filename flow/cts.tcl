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

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Halves of a list of {item x y} along the longer side, until each part
# spans at most the given length (x plus y, in um)
proc bisect {items span} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] < 2 || $dx + $dy <= $span} {
        return [list $items]
    }
    set items [lsort -real -index [expr {$dx >= $dy ? 1 : 2}] $items]
    set half [expr {[llength $items] / 2}]
    return [concat [bisect [lrange $items 0 [expr {$half - 1}]] $span] \
                   [bisect [lrange $items $half end] $span]]
}

proc centre_of {items} {
    set x [expr {[::tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / [llength $items]}]
    set y [expr {[::tcl::mathop::+ {*}[lmap item $items {lindex $item 2}]] / [llength $items]}]
    return [list $x $y]
}

proc location_um {iterm} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$iterm getAvgXY] ok x y
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Clock gates at their banks
# A gate whose registers spread over more than 400 um gets a copy for each
# part of its bank (in release 1.1 the window's deck banks spread over
# 1.4 mm, and their subtrees had leaves 1.1 mm wide at 0.9 ns a stage).
# Every gate moves to the centre of its own part, so that each gated
# subtree is compact.
set gates {}
foreach inst [$block getInsts] {
    if {[string match *dlclkp* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
set copies 0
foreach gate $gates {
    set output [$gate findITerm GCLK]
    set sinks {}
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm getInst] ne $gate} {
            lappend sinks [list $iterm {*}[location_um $iterm]]
        }
    }
    if {![llength $sinks]} continue
    set index 0
    foreach part [bisect $sinks 400.0] {
        set inst $gate
        if {$index > 0} {
            set inst [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$index"]
            foreach pin {CLK GATE SCE} {
                [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block "[[$output getNet] getName]_copy$index"]
            [$inst findITerm GCLK] connect $net
            foreach sink $part {
                [lindex $sink 0] disconnect
                [lindex $sink 0] connect $net
            }
            incr copies
        }
        lassign [centre_of $part] x y
        $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
        $inst setPlacementStatus PLACED
        incr index
    }
}
global_connect
detailed_placement
puts "clock gates: [llength $gates], $copies copies for wide banks"

# The copies share their gate's enable net, which now runs to every part of
# the bank; it is buffered before the tree is timed (in run 22 a window
# gate's enable reached 5.2 ns of slew on estimates, and the tree stage's
# repair and its clock-gating checks saw that)
estimate_parasitics -placement
repair_design
detailed_placement

# SRAM clock pins leave the tree builder
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk0]
        lappend sram_clock_pins $pin
        $pin disconnect
    }
}

# One tree over the registers and the clock gates
# Without -no_insertion_delay the builder puts the gates in a tree of their
# own and delays the register tree to match it, by about 1 ns at ss in
# release 1.1 (delaybuf_27, delaybuf_28 and clkbuf_regs_0 ahead of every
# register). Here a gate is a sink like a register, and the taps below give
# each gated bank its lead.
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -sink_clustering_enable -no_insertion_delay

# Each SRAM clock pin joins the nearest leaf of the register tree
proc nearest_leaf_net {pin} {
    lassign [$pin getAvgXY] ok x y
    set best ""
    set best_distance 1e18
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^clkbuf_leaf_[0-9]+_clk$} [$inst getName]]} continue
        set box [$inst getBBox]
        set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [[$inst findITerm X] getNet]
        }
    }
    if {$best eq ""} {
        error "no leaf of clk near [[$pin getInst] getName]"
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
# limit at tt. Where the leaf buffer drives nothing but the cut registers,
# the new buffers take its place on its input and it is removed, so the
# cut adds no level to the tree (in release 1.1 a cut leaf was one level
# deeper, and its registers and SRAM pins up to 0.28 ns late).
proc split_clock_leaves {limit span reach} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set nets [dict create]
    set boxes [dict create]
    foreach pin [get_pins -of_objects [all_registers] -filter "is_clock==1"] {
        if {[string match sky130_sram_* [get_property [$pin instance] ref_name]]} continue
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
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
    set index 0
    set removed 0
    dict for {name _} $nets {
        # A net that also drives clock buffers is a branch with a few
        # registers on it. Only its registers are grouped, because a buffer
        # in front of the branch's leaf buffers loads it far more (run 09:
        # a clkbuf_8 driving eight clkbuf_16 and one flop, 220.6 ps at tt).
        set net [sta::sta_to_db_net [get_nets $name]]
        set loads {}
        set branch 0
        set macro 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set macro 1
            } elseif {[string match *clkbuf* [[[$iterm getInst] getMaster] getName]]} {
                set branch 1
            } else {
                lappend loads [list $iterm {*}[location_um $iterm]]
            }
        }
        if {[llength $loads] < 1 || (!$branch && [llength $loads] < 2)} continue
        set groups [bisect $loads $span]
        if {!$branch && [llength $groups] < 2} {
            set sorted [lsort -real -index 1 $loads]
            set half [expr {[llength $sorted] / 2}]
            set groups [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
        }

        # Where the cut buffers go: beside the leaf buffer, or after it
        set leaf ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set leaf [$iterm getInst]
            }
        }
        set input $net
        if {!$branch && $leaf ne "" && [string match *clkbuf* [[$leaf getMaster] getName]]} {
            set input [[$leaf findITerm A] getNet]
        }
        foreach group $groups {
            lassign [centre_of $group] x y
            set nearest [lindex [lsort -real -index 0 [lmap load $group {
                list [expr {abs([lindex $load 1] - $x) + abs([lindex $load 2] - $y)}] [lindex $load 1] [lindex $load 2]
            }]] 0]
            set buffer [odb::dbInst_create $block $master "clock_split_[incr index]"]
            set output [odb::dbNet_create $block "clock_split_net_$index"]
            $output setSigType CLOCK
            [$buffer findITerm A] connect $input
            [$buffer findITerm X] connect $output
            foreach load $group {
                [lindex $load 0] disconnect
                [lindex $load 0] connect $output
            }
            $buffer setLocation [expr {int([lindex $nearest 1] * $dbu)}] [expr {int([lindex $nearest 2] * $dbu)}]
            $buffer setPlacementStatus PLACED
        }
        if {$input ne $net && !$macro} {
            [$leaf findITerm A] disconnect
            [$leaf findITerm X] disconnect
            odb::dbInst_destroy $leaf
            odb::dbNet_destroy $net
            incr removed
        }
        puts "clock leaf $name: [llength $loads] sinks in [llength $groups] groups"
    }
    puts "clock leaves: [dict size $nets] over $limit ns or $reach um, $index buffers inserted, $removed leaf buffers replaced"
}

estimate_parasitics -placement
split_clock_leaves 0.145 200.0 300.0
global_connect
detailed_placement

# The clock gate at the root of a gated subtree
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

# Offset of each gated bank from the ungated mean, with its mean and the
# target, by gate name
proc bank_offsets {} {
    estimate_parasitics -placement
    set means [bank_arrivals]
    set target [dict get $means ""]
    set offsets [dict create]
    dict for {name mean} $means {
        if {$name ne ""} {
            dict set offsets $name [list [expr {$mean - $target}] $mean $target]
        }
    }
    return $offsets
}

# The buffers from a net up to the root, each with its input net
proc branch_of {net} {
    set chain {}
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match *clkbuf* [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
        lappend chain [list $net $driver]
    }
    return $chain
}

proc pin_arrival {pin} {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e3} {
        error "no clock arrival at $pin"
    }
    return $arrival
}

# Gated banks on taps of the tree
# As a sink of the register tree a gate sees the clock as late as a
# register, so its bank comes late by the gate's own insertion delay
# (0.65 to 1.2 ns at ss on release 1.1's placement). A late gate takes its
# clock from a tap, a clock buffer beside a driver higher up its own
# branch, at the level whose arrival plus the tap and the gate's insertion
# is nearest the ungated mean. Gates that pick the same net within 300 um,
# with predicted offsets within 0.1 ns of each other, share one tap. The tap keeps the long wire to the gates off the tree's
# own nets: hanging the gates on those nets directly loaded them so much
# that the ungated registers spread from 0.44 to 0.85 ns.
set tap_count 0
proc place_taps {margin} {
    global tap_branch tap_level tap_gates
    set block [ord::get_db_block]
    set choices [dict create]
    dict for {name record} [bank_offsets] {
        lassign $record offset mean target
        if {$offset <= $margin} continue
        set clock_pin [[$block findInst $name] findITerm CLK]
        set branch [branch_of [$clock_pin getNet]]
        set insertion [expr {$mean - [pin_arrival $name/CLK]}]
        set level -1
        set best $offset
        set index 0
        foreach link $branch {
            set error [expr {[pin_arrival "[[lindex $link 1] getName]/A"] + 0.35 + $insertion - $target}]
            if {abs($error) < abs($best)} {
                set level $index
                set best $error
            }
            incr index
        }
        if {$level < 1} continue
        set bucket [expr {int(round($best / 0.1))}]
        dict lappend choices "$level $bucket [[lindex $branch $level 0] getName]" [list $name {*}[location_um $clock_pin] $branch]
    }
    dict for {key choice} $choices {
        set level [lindex $key 0]
        foreach group [bisect $choice 300.0] {
            set branch [lindex $group 0 3]
            lassign [lindex $branch $level] net driver
            lassign [[$driver findITerm X] getAvgXY] ok x y
            set size [expr {[llength $group] > 3 ? 16 : 8}]
            set tap [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_$size] "clock_tap_[incr ::tap_count]"]
            set tap_net [odb::dbNet_create $block "clock_tap_net_$::tap_count"]
            $tap_net setSigType CLOCK
            [$tap findITerm A] connect $net
            [$tap findITerm X] connect $tap_net
            foreach gate $group {
                set clock_pin [[$block findInst [lindex $gate 0]] findITerm CLK]
                $clock_pin disconnect
                $clock_pin connect $tap_net
            }
            $tap setLocation $x $y
            $tap setPlacementStatus PLACED
            set tap_branch($tap) $branch
            set tap_level($tap) $level
            set tap_gates($tap) [lmap gate $group {lindex $gate 0}]
            puts "clock tap [$tap getName] on [$net getName]: [join $tap_gates($tap) { }]"
        }
    }
    return $::tap_count
}

# A tap whose gates are still off by more than the margin on average takes
# one step along its ladder. The steps run from the highest level of its
# branch down, and at each level from a clkbuf_16 to a clkbuf_2, so a step
# is a smaller cell (about 0.1 ns later) or one level lower. A step can
# move a bank by more than the margin, so every setting is kept with its
# offset, a tap whose offset changes sign stops, and each tap ends on the
# best setting it had. A size whose net is slower than the leaf limit is
# skipped.
proc tap_setting {tap level size} {
    global tap_branch tap_level
    if {$level != $tap_level($tap)} {
        lassign [lindex $tap_branch($tap) $level] net driver
        lassign [[$driver findITerm X] getAvgXY] ok x y
        [$tap findITerm A] disconnect
        [$tap findITerm A] connect $net
        $tap setLocation $x $y
        set tap_level($tap) $level
    }
    $tap swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_$size]
}

# Taps are visited by name, since array names of object handles come in an
# order that changes from session to session
proc taps_by_name {taps} {
    return [lmap pair [lsort -index 0 [lmap tap $taps {list [$tap getName] $tap}]] {lindex $pair 1}]
}

proc tap_offsets {} {
    global tap_gates
    set offsets [bank_offsets]
    set result [dict create]
    foreach tap [taps_by_name [array names tap_gates]] {
        set sum 0.0
        foreach name $tap_gates($tap) {
            set sum [expr {$sum + [lindex [dict get $offsets $name] 0]}]
        }
        set slew [get_property [get_pins "[$tap getName]/X"] slew_max]
        dict set result $tap [list [expr {$sum / [llength $tap_gates($tap)]}] $slew]
    }
    return $result
}

proc adjust_taps {margin slew_limit rounds} {
    global tap_branch tap_level tap_best tap_done
    set sizes {16 8 4 2}
    for {set round 1} {$round <= $rounds} {incr round} {
        set moved 0
        dict for {tap record} [tap_offsets] {
            lassign $record offset slew
            set size [lindex [split [[$tap getMaster] getName] _] end]
            if {$slew <= $slew_limit && (![info exists tap_best($tap)] || abs($offset) < abs([lindex $tap_best($tap) 0]))} {
                set tap_best($tap) [list $offset $tap_level($tap) $size]
            }
            if {[info exists tap_done($tap)] || abs($offset) <= $margin} continue
            if {[info exists tap_sign($tap)] && $tap_sign($tap) != ($offset > 0)} {
                set tap_done($tap) 1
                continue
            }
            set tap_sign($tap) [expr {$offset > 0}]
            set step [lsearch $sizes $size]
            set level $tap_level($tap)
            if {$offset < 0} {
                incr step
                if {$step == [llength $sizes]} {
                    set step 0
                    incr level -1
                }
            } else {
                incr step -1
                if {$step < 0} {
                    set step [expr {[llength $sizes] - 1}]
                    incr level
                }
            }
            if {$level < 1 || $level >= [llength $tap_branch($tap)]} {
                set tap_done($tap) 1
                continue
            }
            tap_setting $tap $level [lindex $sizes $step]
            puts [format "clock tap %s: %+.3f ns, now clkbuf_%s at level %d" [$tap getName] $offset [lindex $sizes $step] $level]
            incr moved
        }
        detailed_placement
        if {!$moved} break
    }

    # Each tap back on its best setting, then measured once more
    foreach tap [taps_by_name [array names tap_best]] {
        lassign $tap_best($tap) offset level size
        tap_setting $tap $level $size
    }
    detailed_placement
}

puts "clock taps: [place_taps 0.12]"
global_connect
detailed_placement
adjust_taps 0.1 0.145 6
dict for {name record} [bank_offsets] {
    puts [format "gated bank %s: %+.3f ns" $name [lindex $record 0]]
}

# Clock buffers left with no load once their gates moved to taps are
# removed, up the tree (in run 22 a clkbuf_16 leaf drove nothing)
set removed 1
set idle 0
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match *clkbuf* [[$inst getMaster] getName]] || [string match clkload* [$inst getName]]} continue
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL" && [llength [$output getITerms]] > 1} continue
        [$inst findITerm A] disconnect
        if {$output ne "NULL"} {
            [$inst findITerm X] disconnect
            odb::dbNet_destroy $output
        }
        odb::dbInst_destroy $inst
        incr removed
        incr idle
    }
}
puts "clock buffers with no load removed: $idle"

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

# The repairs move cells, and the estimate does not follow a move by itself
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
write_db $build_dir/cts.odb
