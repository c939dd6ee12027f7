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

clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -sink_clustering_enable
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
