# Electrical repair, tie cells and legalization
source flow/setup.tcl
source flow/checks.tcl
read_db $build_dir/global.odb
set_parasitics
read_constraints constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set_max_delay 40.0 -from [get_ports scan_en]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer
set_dont_use $dont_use_cells
set_placement_padding -masters $tie_cell -left 1 -right 1

estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 5 $tie_cell/LO
repair_tie_fanout -separation 5 $tie_cell/HI

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

check_endpoints
check_macros
check_supplies [list $power_net $ground_net]

# Reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $build_dir/place_setup_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 3 > $build_dir/place_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $build_dir/place_hold_paths.rpt

write_db $build_dir/placed.odb
