# Timing ECO of the repaired, routed database: sizes only, on the extracted
# parasitics of the second repair pass, and the changed nets routed again

set ::env(TIMING_CORNERS) "slow typical fast"
source flow/setup.tcl
source flow/checks.tcl
source flow/guides.tcl
fconfigure stdout -buffering line
set start_time [clock seconds]
set prefix timing_eco

# Procedures of the repair passes, without their commands, so that the
# passes' script and with it their databases stay as they are. The stand-in
# for design_is_routed is left out, since it would replace the command.
set file [open flow/route_repair.tcl]
set command ""
foreach line [split [read $file] \n] {
    append command $line \n
    if {![info complete $command]} continue
    if {[regexp {^proc\s+(\S+)} $command -> name] && [info commands $name] eq ""} {
        eval $command
    }
    set command ""
}
close $file
set guide_heirs [dict create]

read_db $build_dir/repaired_2.odb
set_parasitics
set ::clock_tree_built 1
read_constraints constraints/func.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
set_max_delay 40.0 -from [get_ports {scan_en test_mode}]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer
set_dont_use $dont_use_cells
set_placement_padding -masters $tie_cell -left 1 -right 1
set block [ord::get_db_block]

foreach corner {slow typical fast} {
    read_spef -corner $corner $build_dir/parasitics/repaired_2.$corner.spef
}
report_figures "before ECO"

# Guides over the gcells of a net's pins and one gcell around them, on
# every signal layer. A net routed again inside its database guides follows
# them, and those can be stale: in run 41 the second repair pass gave net
# _09005_ the guides of an old global route round the east (about 300 um
# more than its wire) after a pin swap, and the rerouted net went from
# 19.9 to 76.7 fF.
proc pin_box_guides {net lines} {
    global min_routing_layer max_routing_layer
    lassign $lines grid_x grid_y
    set tech [ord::get_db_tech]
    set points {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok x y
        lappend points [list $x $y]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    lassign [gcell_span $grid_x [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]] x0 x1
    lassign [gcell_span $grid_y [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]] y0 y1
    set x0 [lindex $grid_x [expr {max([lsearch -exact $grid_x $x0] - 1, 0)}]]
    set y0 [lindex $grid_y [expr {max([lsearch -exact $grid_y $y0] - 1, 0)}]]
    set x1 [lindex $grid_x [expr {min([lsearch -exact $grid_x $x1] + 1, [llength $grid_x] - 1)}]]
    set y1 [lindex $grid_y [expr {min([lsearch -exact $grid_y $y1] + 1, [llength $grid_y] - 1)}]]
    set boxes {}
    set routing 0
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING"} continue
        if {[$layer getName] eq $min_routing_layer} {
            set routing 1
        }
        if {$routing} {
            lappend boxes [list $layer $layer $x0 $y0 $x1 $y1]
        }
        if {[$layer getName] eq $max_routing_layer} break
    }
    foreach point $points {
        lassign [gcell_span $grid_x [lindex $point 0] [lindex $point 0]] px0 px1
        lassign [gcell_span $grid_y [lindex $point 1] [lindex $point 1]] py0 py1
        set pin_layer [$tech findLayer li1]
        lappend boxes [list $pin_layer $pin_layer $px0 $py0 $px1 $py1]
    }
    return $boxes
}

remove_fillers
set states [cell_states]
set pins [net_pins]

# Electrical limits first, then setup and hold. Only sizes change (no pin
# swaps, buffers or clones), so every unchanged net keeps the wire that its
# SPEF describes. A net whose driver changes size is timed on a placement
# estimate until it is extracted again.
upsize_drivers 3 0.03
rename design_is_routed design_is_routed_by_wires
proc design_is_routed {args} {
    return 0
}
repair_timing -setup -setup_margin 0.05 -sequence "sizeup"
repair_timing -hold -hold_margin 0.03
rename design_is_routed {}
rename design_is_routed_by_wires design_is_routed
report_figures "after sizing, before routing (changed nets without wires)"

# Changed nets are routed inside the box of their pins. Nets on pins with
# several ports, which every round routes again, keep their guides.
place_changed $states
set guides [inherit_guides [destroy_changed_wires $states $pins]]
set multiport [multiport_nets]
set lines [gcell_lines]
set boxed 0
dict for {name boxes} $guides {
    if {[dict exists $multiport $name]} continue
    dict set guides $name [pin_box_guides [$block findNet $name] $lines]
    incr boxed
}
puts "timing ECO: $boxed changed nets take the box of their pins as guides"
global_route -allow_congestion -congestion_iterations 10 -congestion_report_file $build_dir/congestion_$prefix.rpt
restore_guides $guides
set violations [route_changed 1]

# Further rounds as in the repair passes, for antennas and routing
# violations
set round 2
while {$round <= 4 && ($violations > 0 || [check_antennas] > 0)} {
    set states [cell_states]
    set pins [net_pins]
    lassign [violation_objects $build_dir/${prefix}_drc_[expr {$round - 1}].rpt] stuck_nets stuck_insts
    if {[check_antennas] > 0} {
        insert_diodes
    }
    set free [dict keys $stuck_insts]
    dict for {name inst} $stuck_insts {
        $inst setPlacementStatus PLACED
    }
    set padded [lmap name $free {sta::find_instance $name}]
    if {[llength $padded]} {
        set_placement_padding -instances $padded -left 1 -right 1
    }
    place_changed $states $free
    if {[llength $padded]} {
        set_placement_padding -instances $padded -left 0 -right 0
    }
    set guides [destroy_changed_wires $states $pins]
    dict for {name net} $stuck_nets {
        if {[$net getWire] ne "NULL"} {
            dict set guides $name [guide_boxes $net]
            odb::dbWire_destroy [$net getWire]
        }
    }
    set unguided 0
    dict for {name boxes} $guides {
        if {![llength $boxes]} {
            incr unguided
        }
    }
    if {$unguided} {
        puts "timing ECO: $unguided nets without earlier guides, global route"
        global_route -allow_congestion -congestion_iterations 10 -congestion_report_file $build_dir/congestion_$prefix.rpt
    }
    restore_guides $guides
    set violations [route_changed $round]
    incr round
}
if {$violations > 0} {
    lassign [violation_objects $build_dir/${prefix}_drc_[expr {$round - 1}].rpt] stuck_nets stuck_insts
    set guides [dict create]
    dict for {name net} $stuck_nets {
        if {[$net getWire] ne "NULL"} {
            dict set guides $name [guide_boxes $net]
            odb::dbWire_destroy [$net getWire]
        }
    }
    restore_guides $guides
    puts "timing ECO: round $round routes without the li1 via-in-pin rule"
    set violations [route_changed $round 0]
}
if {$violations > 0} {
    error "timing ECO: detailed routing left violations"
}

filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
write_db $build_dir/timing_eco.odb

# Figures on the ECO's own extraction, after write_db as in the repair
# passes
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
dict for {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
foreach {corner name rules} {slow ss_100C_1v60 max typical tt_025C_1v80 nom fast ff_n40C_1v95 min} {
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $build_dir/${prefix}_$name.spef
    read_spef -corner $corner $build_dir/${prefix}_$name.spef
}
report_figures "after ECO"
report_checks -path_delay max -corner slow -group_path_count 5 -digits 3 > $build_dir/${prefix}_setup_paths.rpt
report_checks -path_delay min -corner typical -group_path_count 5 -digits 3 > $build_dir/${prefix}_hold_paths.rpt
puts "timing ECO: [expr {[clock seconds] - $start_time}] s"
