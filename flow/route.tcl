# Detailed route, fill and supply connections
source flow/setup.tcl
source flow/checks.tcl
read_db $build_dir/grouted.odb
read_guides $build_dir/route.guide
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer

detailed_route -output_drc $build_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_antennas

write_db $build_dir/routed.odb
