# Global route on met1 to met4, antenna repair and timing repair on its parasitics
source flow/setup.tcl
source flow/checks.tcl
read_db $build_dir/cts.odb
set_parasitics
set ::clock_tree_built 1
read_constraints constraints/func.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
set_max_delay 40.0 -from [get_ports {scan_en test_mode}]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer
set_dont_use $dont_use_cells
set_placement_padding -masters $tie_cell -left 1 -right 1

# met1 carries the rails and most pin access, so it keeps the most spare room
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

# Every switching port gets a buffer at its pin. Long input wires from the
# pins to the edge registers broke the 1.5 ns slew limit without them. The
# legalizer must have run once in the session, or buffer_ports crashes.
detailed_placement
buffer_ports -inputs -outputs
detailed_placement

# The tree's non-default rules make the incremental router stop with
# GRT-0183 (heap underflow) on clock nets after repair, so they are removed
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

# The stage stops on overflow: detailed routing starts only from a clean guide
global_route -congestion_iterations 100 -congestion_report_file $build_dir/congestion.rpt

# Repair on global-route parasitics
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 5 -format full -digits 3 > $build_dir/groute_setup_paths.rpt
global_route -start_incremental

repair_design
repair_timing -setup -setup_margin 0.02
repair_timing -hold -hold_margin 0.03

# Wire repair can leave a buffer in the middle of an island, up to 240 um
# from the nearest row, beyond the legalizer's default reach
detailed_placement -max_displacement {1000 200}
global_route -end_incremental -congestion_report_file $build_dir/congestion_repair.rpt

# Antennas, with a margin for the SRAM inputs whose gate area is estimated
repair_antennas -iterations 5 -ratio_margin 30
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build_dir/congestion_antenna.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_guides $build_dir/route.guide
write_db $build_dir/grouted.odb
