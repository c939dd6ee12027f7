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
