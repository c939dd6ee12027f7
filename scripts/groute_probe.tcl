# Global route of the legalized placement, as an outline is judged: usage
# and overflow per layer, guides for the channel report, a congestion map
# and the setup estimate on global-route parasitics (ideal clocks)
source flow/setup.tcl
source flow/checks.tcl
set database [expr {[info exists ::env(PROBE_DB)] ? $::env(PROBE_DB) : "$build_dir/placed.odb"}]
set probe_dir [expr {[info exists ::env(PROBE_DIR)] ? $::env(PROBE_DIR) : "$build_dir/probe"}]
file mkdir $probe_dir
read_db $database
set_parasitics
read_constraints constraints/func.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer

# Same reserves as the global route stage
set_routing_reserves

# The probe reports overflow instead of stopping on it. The router writes
# its congestion report only when overflow is left, so an empty one stands
# for none.
file delete -force $probe_dir/congestion.rpt
global_route -congestion_iterations 100 -verbose -allow_congestion \
    -congestion_report_file $probe_dir/congestion.rpt
write_guides $probe_dir/route.guide
if {![file exists $probe_dir/congestion.rpt]} {
    close [open $probe_dir/congestion.rpt w]
}

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -corner slow -group_path_count 3 -format full -digits 3 > $probe_dir/setup_paths.rpt

# Outline and macros for scripts/congestion_map.py, which draws the guides'
# demand per cell and the overflow over them
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set outline [open $probe_dir/outline.txt w]
set die [$block getDieArea]
puts $outline "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] $dbu"
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $outline "macro [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}
close $outline
