# Repair of slew, capacitance, timing and antennas on the routed database,
# followed by an incremental route of the changed nets
source flow/setup.tcl
source flow/checks.tcl
set start_time [clock seconds]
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

# Sign-off parasitics of routed.odb, one SPEF per corner, made by the flow
# ahead of this stage. We never extract in this session before the last
# write_db: extract_parasitics rewrites every wire as a tree with short
# records, and detailed_route reads those as diagonal segments (DRT-1010).
set spef_dir [expr {[info exists ::env(ROUTED_SPEF_DIR)] ? $::env(ROUTED_SPEF_DIR) : "$build_dir/parasitics"}]
foreach {corner name} {slow ss_100C_1v60 fast ff_n40C_1v95} {
    set spef $spef_dir/$name.spef
    if {![file exists $spef] || [file mtime $spef] < [file mtime $build_dir/routed.odb]} {
        error "$spef is missing or older than routed.odb"
    }
    read_spef -corner $corner $spef
}

# Setup at slow, hold at fast, electrical limits and antennas
proc report_figures {label} {
    set slow [sta::find_scene slow]
    set fast [sta::find_scene fast]
    puts [format "%s: setup WNS %.3f ns, TNS %.3f ns at slow, hold WNS %.3f ns at fast" $label \
        [expr {[sta::worst_slack_scene $slow max] * 1e9}] \
        [expr {[sta::total_negative_slack_scene_cmd $slow max] * 1e9}] \
        [expr {[sta::worst_slack_scene $fast min] * 1e9}]]
    foreach check {-max_slew -max_capacitance -max_fanout} {
        tee -quiet -variable text [list report_check_types $check -violators]
        puts "$label: [regexp -all {\(VIOLATED\)} $text] pins over $check"
    }
    puts "$label: [check_antennas] antenna nets"
}
report_figures "before repair"

# Cell and net states, to find the wires that the repair leaves stale
proc cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $states
}

proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        set names {}
        foreach iterm [$net getITerms] {
            lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        foreach bterm [$net getBTerms] {
            lappend names [$bterm getName]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# Unchanged cells are locked around legalization, so only new and resized
# cells move
proc place_changed {states} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $states $name] &&
            [lindex [dict get $states $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement -max_displacement {1000 200}
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Nets on new, resized or moved cells and nets whose pins changed (removed
# cells among them) lose their wires
proc destroy_changed_wires {states pins} {
    set block [ord::get_db_block]
    set changed [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $states $name] &&
            [dict get $states $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set changed [$net getName] $net
            }
        }
    }
    dict for {name names} [net_pins] {
        if {![dict exists $pins $name] || [dict get $pins $name] ne $names} {
            set net [$block findNet $name]
            if {[$net getSigType] ni {POWER GROUND}} {
                dict set changed $name $net
            }
        }
    }
    set multiport [multiport_nets]
    set changed [dict merge $changed $multiport]
    set count 0
    dict for {name net} $changed {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    puts "route repair: wires of $count nets destroyed, [dict size $changed] nets changed or on pins with several ports"
}

# Nets on pins with several ports (RESET_B of sdfrtp) are routed again in
# every round. When detailed_route has to rip up such a net's wire as read
# from the database, it stops with DRT-1231, while it routes the same net
# from scratch without trouble.
proc multiport_nets {} {
    set nets [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [[$iterm getMTerm] getMPins]] > 1} {
                dict set nets [$net getName] $net
            }
        }
    }
    return $nets
}

proc route_changed {round} {
    global build_dir
    set report $build_dir/route_repair_drc_$round.rpt
    file delete $report
    detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
    set violations 0
    if {[file exists $report]} {
        set file [open $report]
        set violations [regexp -all -line {violation type} [read $file]]
        close $file
    }
    puts "route repair: $violations routing violations after round $round"
}

set states [cell_states]
set pins [net_pins]
remove_fillers
global_route -start_incremental

# Antennas first, so that the diodes' load is seen by the repair below.
# The routing source is detailed routing, which allows one iteration.
repair_antennas -iterations 1 -ratio_margin 30 -diode_only

repair_design
repair_timing -setup -setup_margin 0.02
repair_timing -hold -hold_margin 0.03

place_changed $states
destroy_changed_wires $states $pins
global_route -end_incremental -congestion_report_file $build_dir/congestion_route_repair.rpt
route_changed 1

# Rerouted nets can break antenna rules again
set round 2
while {$round <= 4 && [check_antennas] > 0} {
    set states [cell_states]
    set pins [net_pins]
    global_route -start_incremental
    repair_antennas -iterations 1 -ratio_margin 30 -diode_only
    place_changed $states
    destroy_changed_wires $states $pins
    global_route -end_incremental -congestion_report_file $build_dir/congestion_route_repair.rpt
    route_changed $round
    incr round
}

filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
write_db $build_dir/repaired.odb

# Figures on parasitics of the repaired wiring, extracted with sign-off's
# rules and cut resistances. This comes after write_db because extraction
# rewrites the wires (see above).
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
dict for {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
foreach {corner name rules} {slow ss_100C_1v60 max fast ff_n40C_1v95 min} {
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $build_dir/route_repair_$name.spef
    read_spef -corner $corner $build_dir/route_repair_$name.spef
}
report_figures "after repair"
puts "route repair: [expr {[clock seconds] - $start_time}] s"
