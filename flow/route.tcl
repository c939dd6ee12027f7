# Global and detailed routing on met1 to met4, antenna repair and fill
source flow/setup.tcl
source flow/checks.tcl
read_db $build_dir/cts.odb
set_parasitics
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer

# Derated met1 and met2 keep the pin layers open near the SRAM channels
set_global_routing_layer_adjustment met1 0.6
set_global_routing_layer_adjustment met2 0.45
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.15
set_placement_padding -masters $tie_cell -left 1 -right 1

global_route -congestion_iterations 30 -congestion_report_file $build_dir/congestion.rpt
repair_antennas -iterations 5 -ratio_margin 30
detailed_placement
global_route -start_incremental
global_route -end_incremental

detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $build_dir/route_drc.rpt -droute_end_iter 64
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_antennas

write_db $build_dir/routed.odb
write_def $build_dir/routed.def
