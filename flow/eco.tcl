# One ECO round on the routed database: the edits come from the script in ECO_EDITS
source flow/setup.tcl
source flow/checks.tcl
read_db $build_dir/routed.odb
read_spef -corner slow $build_dir/parasitics/slow.spef
read_spef -corner fast $build_dir/parasitics/fast.spef
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer

remove_fillers
global_route -start_incremental

# Unchanged cells are locked, so only new and resized cells move
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
source $::env(ECO_EDITS)
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

global_route -end_incremental
detailed_route -output_drc $build_dir/eco_drc.rpt
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
write_db $build_dir/eco.odb
