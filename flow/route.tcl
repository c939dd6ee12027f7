# Detailed route, fill and supply connections
source flow/setup.tcl
source flow/checks.tcl
read_db $build_dir/grouted.odb
read_guides $build_dir/route.guide
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer

# Vias onto the cells' li1 pins must lie inside the pin. A via whose li1
# square overhangs its pin adds li1 to the layout, and revision B, which
# routes some pins again, must keep every layer below mcon as it is (run
# 07: 23 li1 slivers of 5 to 60 nm where B's vias moved). Every detailed
# route of the block and its ECO uses the same rule.
detailed_route -output_drc $build_dir/route_drc.rpt -droute_end_iter 64 \
    -via_in_pin_bottom_layer li1 -via_in_pin_top_layer li1 -verbose 1
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_antennas

write_db $build_dir/routed.odb
