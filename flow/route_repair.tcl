# Repair of slew, capacitance, timing and antennas on the routed database,
# followed by an incremental route of the changed nets

# Hold is repaired at tt as well: in run 11 the only hold miss was at tt
# (-0.007 ns, a scan input), where clock skew counts for more than at ff.
set ::env(TIMING_CORNERS) "slow typical fast"
source flow/setup.tcl
source flow/checks.tcl
source flow/guides.tcl
fconfigure stdout -buffering line
set start_time [clock seconds]

# The first pass repairs the routed database, the second the first pass's
# result, each on the extracted parasitics of its input. Rerouting in the
# first pass changes the nets that it routes again, and in run 11 it cost
# 0.24 ns of setup that the first pass could not see.
set repair_pass [expr {[info exists ::env(REPAIR_PASS)] ? $::env(REPAIR_PASS) : 1}]
set repair_input [dict get {1 routed 2 repaired} $repair_pass]
set repair_output [dict get {1 repaired 2 repaired_2} $repair_pass]
set prefix [dict get {1 route_repair 2 route_repair_2} $repair_pass]
read_db $build_dir/$repair_input.odb
set_parasitics
set ::clock_tree_built 1
read_constraints constraints/func.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
set_max_delay 40.0 -from [get_ports {scan_en test_mode}]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer
set_dont_use $dont_use_cells
set_placement_padding -masters $tie_cell -left 1 -right 1
set block [ord::get_db_block]

# Sign-off parasitics of the input, one SPEF per corner, made ahead of this
# stage in a session of their own. We never extract in this session before
# the last write_db: extract_parasitics rewrites every wire as a tree with
# short records, and detailed_route reads those as diagonal segments
# (DRT-1010).
foreach corner {slow typical fast} {
    read_spef -corner $corner $build_dir/parasitics/$repair_input.$corner.spef
}

# Setup at slow, hold at typical and fast, electrical limits and antennas
proc report_figures {label} {
    set slow [sta::find_scene slow]
    set typical [sta::find_scene typical]
    set fast [sta::find_scene fast]
    puts [format "%s: setup WNS %.3f ns, TNS %.3f ns at slow, hold WNS %.3f ns at typical, %.3f ns at fast" $label \
        [expr {[sta::worst_slack_scene $slow max] * 1e9}] \
        [expr {[sta::total_negative_slack_scene_cmd $slow max] * 1e9}] \
        [expr {[sta::worst_slack_scene $typical min] * 1e9}] \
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

# Repairs keep every net as it is routed, so that the SPEF stays true:
# only cell sizes and pin swaps change. A repair that adds a buffer or a
# clone makes nets that the SPEF doesn't hold and that are timed without
# wires (EST-0027); a run that allowed them cloned a flop's load and
# buffered long wires that looked free, and setup fell from -0.263 to
# -0.657 ns once extracted. Long nets get their repeaters at global route.
#
# Each driver of a net over the slew or capacitance limit takes the next
# larger size of its cell, up to the largest.
proc next_size {master} {
    if {![regexp {^(sky130_fd_sc_hd__\w+?)_(\d+)$} $master -> function size]} {
        return ""
    }
    set best ""
    set best_size 1000
    foreach lib [[ord::get_db] getLibs] {
        foreach candidate [$lib getMasters] {
            set name [$candidate getName]
            if {[regexp "^${function}_(\\d+)\$" $name -> other] && $other > $size && $other < $best_size} {
                set best $name
                set best_size $other
            }
        }
    }
    return $best
}

# Pins within the margin of a limit count as well. In run 12 one output
# read 39.85 fF at sign-off against its 39.38 fF limit, while this stage's
# own extraction of the same wires put it under.
# Cell by its full name, which can hold brackets. Looked up as a pattern,
# u_front.u_rep_store_2.pending_data[18]$_DFFE_PP_ found nothing, and in
# run 13 the flop kept its size with din0[18] of a line store at 1.654 ns.
proc cell_named {name} {
    set cell [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $cell] != 1} {
        error "route repair: no cell $name"
    }
    return $cell
}

proc upsize_drivers {rounds margin} {
    for {set round 1} {$round <= $rounds} {incr round} {
        set drivers [dict create]
        foreach check {-max_slew -max_capacitance} {
            # Small units, so that two decimals resolve the margin
            set_cmd_units -capacitance fF -time ps
            tee -quiet -variable text [list report_check_types $check -max_count 500 -no_line_splits]
            set_cmd_units -capacitance pF -time ns
            set number {([-0-9.eE+]+)}
            foreach {line pin_name limit slack} [regexp -all -inline -line "^(\\S+)\\s+$number\\s+\\S+\\s+$number\\s+\\((?:VIOLATED|MET)\\)\$" $text] {
                if {$slack >= $margin * $limit} continue
                # A bus pin of a macro is found by its plain name, other
                # pins with brackets only escaped (run 13: din0[18] of a
                # line store was skipped and stayed at 1.653 ns)
                set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
                if {$pin eq ""} {
                    set pin [get_pins -quiet $pin_name]
                }
                if {$pin eq ""} {
                    error "route repair: pin $pin_name of the $check report not found"
                }
                set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
                if {[llength $driver] != 1} continue
                set cell [get_cells -of_objects $driver]
                dict set drivers [get_full_name $cell] [get_property $cell ref_name]
            }
        }
        set resized 0
        set buffered 0
        dict for {name master} $drivers {
            if {[string match "*sram*" $master]} continue
            set larger [next_size $master]
            if {$larger ne ""} {
                replace_cell [cell_named $name] $larger
                incr resized
            } elseif {[buffer_loads $name]} {
                incr buffered
            }
        }
        puts "route repair: round $round, [dict size $drivers] drivers within [expr {$margin * 100}]% of a limit or over it, $resized resized, $buffered buffered"
        if {!$resized && !$buffered} break
    }
}

# A driver of the largest size gets a buffer beside it that takes over all
# its loads, and the buffer's net inherits the routed net's guides. In run
# 13 two o21ai_4 drove 151 and 161 fF against 137 fF, on nets that go
# round a macro to loads 300 um away (658 and 683 um of wire).
set guide_heirs [dict create]
proc buffer_loads {name} {
    global guide_heirs
    set driver [get_pins -of_objects [cell_named $name] -filter "direction==output"]
    if {[llength $driver] != 1} {
        return 0
    }
    set net [get_nets -of_objects $driver]
    set net_name [[[sta::sta_to_db_pin $driver] getNet] getName]

    # The driver's net keeps its SPEF wire until it is routed again, so a
    # driver is buffered once only
    if {$net_name in [dict values $guide_heirs] || [dict exists $guide_heirs $net_name]} {
        return 0
    }
    set loads [get_pins -of_objects $net -filter "direction==input"]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] ok x y
    set before [dict create]
    foreach db_net [[ord::get_db_block] getNets] {
        dict set before [$db_net getName] 1
    }
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins $loads \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name load_buffer -net_name load_buffer_net
    foreach db_net [[ord::get_db_block] getNets] {
        if {![dict exists $before [$db_net getName]]} {
            dict set guide_heirs [$db_net getName] $net_name
            puts "route repair: [$db_net getName] with [llength [$db_net getITerms]] pins takes the guides of $net_name"
        }
    }
    puts "route repair: $name is of the largest size, its [llength $loads] loads buffered"
    return 1
}

# New buffer nets take the guides of the net whose loads they took over
proc inherit_guides {guides} {
    global guide_heirs
    dict for {heir source} $guide_heirs {
        if {[dict exists $guides $source]} {
            dict set guides $heir [dict get $guides $source]
        }
    }
    return $guides
}

# Clock pins over 140 ps at tt, against the 150 ps limit, get a larger
# driver. In run 12 the tree stage had put six groups of 10 to 16 sinks,
# each about 200 um across, behind a clkbuf_8, and they reached 153 to
# 175 ps once routed.
proc upsize_clock_drivers {limit} {
    set typical [sta::find_scene typical]
    set drivers [dict create]
    foreach pin [all_registers -clock_pins] {
        if {![llength [get_property $pin clocks]]} continue
        set vertex [lindex [$pin vertices] 0]
        set slew 0.0
        foreach edge {rise fall} {
            set slew [expr {max($slew, [$vertex slew_scenes_string $edge $typical max 0 4])}]
        }
        if {$slew <= $limit} continue
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        if {[llength $driver] != 1} continue
        set cell [get_cells -of_objects $driver]
        dict set drivers [get_full_name $cell] [get_property $cell ref_name]
    }
    set resized 0
    dict for {name master} $drivers {
        set larger [next_size $master]
        if {$larger eq ""} {
            puts "route repair: clock driver $name ($master) has no larger size"
            continue
        }
        replace_cell [cell_named $name] $larger
        incr resized
    }
    puts "route repair: [dict size $drivers] clock drivers with sinks over $limit ns at tt, $resized resized"
}

# Unchanged cells are locked around legalization, so only new and resized
# cells move, and the cells given as free. Routed cells come back FIRM,
# which the legalizer never moves: in run 26 three cells sized up in place
# (a221oi_1 to a221oi_2, xor2_1 to xor2_2) stayed FIRM over their
# neighbours, and their pins kept nine routing violations through five
# rounds. The cells to move are therefore made PLACED, and every cell gets
# its status back afterwards.
proc place_changed {states {free {}}} {
    set statuses {}
    foreach inst [[ord::get_db_block] getInsts] {
        set status [$inst getPlacementStatus]
        if {$status ni {PLACED FIRM}} continue
        set name [$inst getName]
        lappend statuses $inst $status
        if {[dict exists $states $name] && $name ni $free &&
            [lindex [dict get $states $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
        } else {
            $inst setPlacementStatus PLACED
        }
    }
    detailed_placement -max_displacement {1000 200}
    foreach {inst status} $statuses {
        $inst setPlacementStatus $status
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
    set guides [dict create]
    dict for {name net} $changed {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            dict set guides $name [guide_boxes $net]
            odb::dbWire_destroy $wire
            incr count
        }
    }
    puts "route repair: wires of $count nets destroyed, [dict size $changed] nets changed or on pins with several ports"
    return $guides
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

proc route_changed {round {pin_rule 1}} {
    global build_dir prefix
    set report $build_dir/${prefix}_drc_$round.rpt
    file delete $report
    # Rounds that clear do so within five iterations (run 09). In run 10 the
    # first round kept 6 violations through 60 iterations, the last ones
    # over ten minutes each, so a round ends at 20 and the next one moves
    # the cells at what is left.
    set options [list -output_drc $report -droute_end_iter 20 -verbose 1]
    if {$pin_rule} {
        lappend options -via_in_pin_bottom_layer li1 -via_in_pin_top_layer li1
    }
    detailed_route {*}$options
    set violations 0
    if {[file exists $report]} {
        set file [open $report]
        set violations [regexp -all -line {violation type} [read $file]]
        close $file
    }
    puts "route repair: $violations routing violations after round $round"
    return $violations
}

# Nets and cells of the violations that a routing round left. On run 08's
# database two flop pins in u_prev_field.u_fetch kept the same met1 and
# mcon spacing violations through two rounds, inside the earlier guides and
# on fresh global-route guides alike, so the cause is pin access between
# abutting cells, not the guides. The cells of those nets within 2 um of a
# violation are given one free site on each side and legalized again, and
# the nets are routed again inside their earlier guides.
proc violation_objects {report} {
    set nets [dict create]
    set insts [dict create]
    if {![file exists $report]} {
        return [list $nets $insts]
    }
    set block [ord::get_db_block]
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set reach [expr {2 * $units}]
    set file [open $report]
    set text [read $file]
    close $file
    set number {(-?[0-9.]+)}
    set box_pattern "bbox = \\($number, $number\\) - \\($number, $number\\)"
    foreach violation [lrange [split [regsub -all {violation type:} $text "\x01"] "\x01"] 1 end] {
        if {![regexp -line {^\s*srcs:(.*)$} $violation -> sources] || ![regexp $box_pattern $violation -> x0 y0 x1 y1]} {
            error "route repair: violation in $report not read:\n$violation"
        }
        set x0 [expr {round($x0 * $units) - $reach}]
        set y0 [expr {round($y0 * $units) - $reach}]
        set x1 [expr {round($x1 * $units) + $reach}]
        set y1 [expr {round($y1 * $units) + $reach}]
        set near {}
        foreach source [regexp -all -inline {\S+} $sources] {
            if {[regsub {^inst:} $source {} name]} {
                set inst [$block findInst $name]
                if {$inst ne "NULL"} {
                    lappend near $inst
                }
                continue
            }
            regsub {^net:} $source {} name
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets $name $net
                foreach iterm [$net getITerms] {
                    lappend near [$iterm getInst]
                }
            }
        }
        # Run 10's repair found none of the cells that this finds on its
        # routed database (the cause was not found), so every placement
        # status but FIXED is taken, and what is found is printed
        set found {}
        foreach inst $near {
            set box [$inst getBBox]
            if {[$inst getPlacementStatus] ni {FIXED COVER NONE UNPLACED} && [[$inst getMaster] getType] eq "CORE" &&
                [$box xMin] <= $x1 && [$box xMax] >= $x0 && [$box yMin] <= $y1 && [$box yMax] >= $y0} {
                dict set insts [$inst getName] $inst
                lappend found "[$inst getName] ([$inst getPlacementStatus])"
            }
        }
        puts "route repair: [string trim [lindex [split $violation \n] 0]] at ([expr {($x0 + $reach) / double($units)}], [expr {($y0 + $reach) / double($units)}]): [llength $near] cells of its nets, near it: [join $found {, }]"
    }
    puts "route repair: [dict size $nets] nets and [dict size $insts] cells in the violations of $report"
    return [list $nets $insts]
}

# Diodes on the nets over the ratio. A tie net to an SRAM pin on a face
# without rows can need more diodes than fit within the legalizer's reach,
# and repair_antennas then stops with DPL-0036 (ten diodes of one net on
# run 08's database). Those diodes could not sit near the pin anyway, so
# they are removed and the rest is legalized again; the net stays listed.
proc insert_diodes {} {
    global build_dir prefix
    set log [file normalize $build_dir/${prefix}_diodes.log]
    set report [file normalize $build_dir/congestion_${prefix}_diodes.rpt]

    # Diode rounds after the first leave a congestion report under a name
    # of a few stray bytes in the working folder, although every global
    # route of the stage names its report. Running repair_antennas alone in
    # the build folder did not move it (run 12), so the whole incremental
    # route runs there.
    set folder [pwd]
    cd $build_dir
    global_route -start_incremental -congestion_report_file $report
    if {[catch {tee -file $log {repair_antennas -iterations 1 -ratio_margin 0 -diode_only}} message]} {
        set file [open $log]
        set text [read $file]
        close $file
        set failed [regexp -all -inline -line {DPL-0035\]\s+(\S+)$} $text]
        if {![string match "*DPL-0036*" $message] || ![llength $failed]} {
            error $message
        }
        set block [ord::get_db_block]
        foreach {line name} $failed {
            odb::dbInst_destroy [$block findInst $name]
        }
        puts "route repair: [expr {[llength $failed] / 2}] diodes that found no place removed"
        detailed_placement -max_displacement {1000 200}
    }
    global_route -end_incremental -allow_congestion -congestion_report_file $report
    cd $folder
}

remove_fillers
set states [cell_states]
set pins [net_pins]

# Antennas first, so that the diodes' load is seen by the repair below.
# The routing source is detailed routing, which allows one iteration, and
# its ratios are exact, so only nets over the limit get diodes: every net
# that gets one is routed again (run 07: 764 diodes with a 30% margin).
if {[check_antennas] > 0} {
    insert_diodes
}

upsize_clock_drivers 0.140
upsize_drivers 3 0.03

# The repair must time on the SPEF, so design_is_routed answers no while it
# runs. When every net has a wire, repair_timing takes the parasitics of
# changed nets from the global router instead, which holds no nets in this
# session. In pass 2 the first resize then crashed (addDirtyNet), and with an
# incremental global route around the repair the global route below stopped
# on vector::_M_range_check.
rename design_is_routed design_is_routed_by_wires
proc design_is_routed {args} {
    return 0
}

# Sizing aims at the release's +0.30 ns of setup at ss, with some room for
# the routes that the resized cells' nets get again
repair_timing -setup -setup_margin 0.35 -sequence "sizeup,swap"

# Hold buffers sit at their load pins, so the wire that the SPEF gives for
# the rest of the net stays about right
repair_timing -hold -hold_margin 0.03
rename design_is_routed {}
rename design_is_routed_by_wires design_is_routed
report_figures "after repair, before routing (changed nets without wires)"

# Changed nets lose their wires, and the global router then routes exactly
# those nets. Since it sees the other nets' wires as full tracks, it can end
# with overflow (GRT-0116 on run 07's database), so congestion is allowed:
# nets routed before take their earlier guides instead, and the detailed
# router settles the rest.
place_changed $states
set guides [inherit_guides [destroy_changed_wires $states $pins]]
global_route -allow_congestion -congestion_iterations 10 -congestion_report_file $build_dir/congestion_$prefix.rpt
restore_guides $guides
set violations [route_changed 1]

# Rerouted nets can break antenna rules again, and a round that ends with
# routing violations gets another. Later rounds route only nets that were
# routed before, inside their earlier guides, so the global router runs
# again only for a net without them. Its full run crashed in run 08's third
# round (vector::_M_range_check) on such a database.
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
        puts "route repair: $unguided nets without earlier guides, global route"
        global_route -allow_congestion -congestion_iterations 10 -congestion_report_file $build_dir/congestion_$prefix.rpt
    }
    restore_guides $guides
    set violations [route_changed $round]
    incr round
}

# A pin whose access still breaks a spacing rule gets the router's full set
# of access points on its last round. The li1 rule only keeps revision B's
# li1 equal to this database, so it matters on the few nets of the ECO.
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
    puts "route repair: round $round routes without the li1 via-in-pin rule"
    set violations [route_changed $round 0]
}
if {$violations > 0} {
    error "route repair: detailed routing left violations"
}

filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
write_db $build_dir/$repair_output.odb

# Figures on parasitics of the repaired wiring, extracted with sign-off's
# rules and cut resistances. This comes after write_db because extraction
# rewrites the wires (see above).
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
report_figures "after repair"
report_checks -path_delay max -corner slow -group_path_count 5 -digits 3 > $build_dir/${prefix}_setup_paths.rpt
report_checks -path_delay min -corner typical -group_path_count 5 -digits 3 > $build_dir/${prefix}_hold_paths.rpt
puts "route repair: [expr {[clock seconds] - $start_time}] s"
