# Repair of slew, capacitance and timing on the routed database, on
# extracted parasitics, followed by an incremental route of the changed nets
source flow/setup.tcl
source flow/checks.tcl
read_db $build_dir/routed.odb
set_parasitics
set ::clock_tree_built 1
read_constraints constraints/func.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
set_max_delay 40.0 -from [get_ports {scan_en test_mode}]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer
set_dont_use $dont_use_cells
set_placement_padding -masters $tie_cell -left 1 -right 1
set block [ord::get_db_block]

# Extracted parasitics reach the timer only through a SPEF
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route_repair_before.spef
read_spef $build_dir/route_repair_before.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout

# Cells as they stand before the repair
proc cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $states
}
set before [cell_states]

# Pins of every net, so that nets joined or split by the repair are found
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        dict set pins [$net getName] [list [$net getITermCount] [$net getBTermCount]]
    }
    return $pins
}
set pins_before [net_pins]

remove_fillers
global_route -start_incremental

repair_design
repair_timing -setup -setup_margin 0.02
repair_timing -hold -hold_margin 0.03

# Unchanged cells are locked around legalization, so only new and resized
# cells move
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
        [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement -max_displacement {1000 200}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

global_route -end_incremental -congestion_report_file $build_dir/congestion_route_repair.rpt

# Antennas that the first route left, judged on the global route. Jumpers
# would edit routed wires into diagonal segments (DRT-1010), so only diodes
# are added, and only they are legalized.
set present [dict create]
foreach inst [$block getInsts] {
    dict set present [$inst getName] 1
}
repair_antennas -iterations 3 -ratio_margin 30 -diode_only
global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $present [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement -max_displacement {1000 200}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_route -end_incremental -congestion_report_file $build_dir/congestion_route_repair.rpt

# Nets of new, resized or moved cells lose their wires and are routed again
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set changed [$net getName] $net
        }
    }
}
dict for {name count} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $count} {
        set net [$block findNet $name]
        if {[$net getSigType] eq "SIGNAL"} {
            dict set changed $name $net
        }
    }
}
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "route repair: [dict size $changed] nets to route again"

detailed_route -output_drc $build_dir/route_repair_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_antennas

write_db $build_dir/repaired.odb

# Figures on fresh parasitics of the repaired wiring
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route_repair_after.spef
read_spef $build_dir/route_repair_after.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout
