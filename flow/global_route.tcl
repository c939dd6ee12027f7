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

# Reserves per layer from the settings
set_routing_reserves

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

# Extracted routes are slower than this stage's estimate: run 07 ended the
# stage with about 140 pins over the slew limit, most at 1.51 ns, and had
# 1,009 after extraction. Wires are therefore repaired to 80% of the limits.
# Nets over 1 mm get repeaters whatever their estimate. In run 09 the 2.3 mm
# pass-through nets into the east port buffers had one buf_16 each, and the
# detailed router put much of them on met1 (net3352: about 2.3 mm of met1
# and 1.9 mm of met2), which gave 4.5 ns at ss, 53 of the 69 slew misses.
# The wire repair legalizes its repeaters with a short reach and stops when
# one has no site nearby (run 23: two buf_12 of a pass-through net in the
# halo margin above the north-west stores). Such repeaters are legalized by
# the wider step below instead.
if {[catch {repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 1000} message]} {
    if {![string match "*DPL-0036*" $message]} {
        error $message
    }
    puts "global route: wire repair left repeaters without a legal place"
}
# Detailed routing starts from +0.30 ns or more on these estimates. Run 25
# ended the stage at +0.047 ns with a margin of 0.02 ns, after 14 resizes
# had taken it from -0.862 ns, so the margin is what held it there.
repair_timing -setup -setup_margin 0.4
repair_timing -hold -hold_margin 0.03

# Wire repair can leave a buffer in the middle of an island, up to 240 um
# from the nearest row, beyond the legalizer's default reach
detailed_placement -max_displacement {1000 200}
global_route -end_incremental -congestion_report_file $build_dir/congestion_repair.rpt

# Antennas: port buffers, jumpers, buffers, then diodes
#
# On sky130 a diode lifts the side-area limit from 400 to about 2,600, and each
# further diode adds only 174. A gate whose ratio is above 1,800 therefore gets
# a large gate in front of it instead: a port buffer is made a buf_12, and any
# other gate gets a buf_8 beside it, or a buf_12 above a ratio of 5,000
# (buf_16 is one of the cells kept out for DRC). Gates
# with less than 0.3 ns of setup slack, and tie nets, are left to the diodes.
proc buffer_far_gates {report_file} {
    global dbu tie_cell
    set far_pins [dict create]
    set report [open $report_file]
    while {[gets $report line] >= 0} {
        regexp {^Net: (\S+)} $line -> net_name
        regexp {^ *Pin: +(\S+)} $line -> pin_name
        regexp {^ *Partial area ratio: +([0-9.]+)} $line -> ratio
        if {[string match "*(Side area) (VIOLATED)*" $line] && $ratio > 1800} {
            if {![dict exists $far_pins $pin_name] || [dict get $far_pins $pin_name ratio] < $ratio} {
                dict set far_pins $pin_name [dict create net $net_name ratio $ratio]
            }
        }
    }
    close $report

    set block [ord::get_db_block]
    set resized 0
    set inserted 0
    dict for {pin_name far} $far_pins {
        set net [$block findNet [dict get $far net]]
        if {[$net getSigType] ne "SIGNAL"} continue
        set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin_name]] -filter "direction == output"]
        if {$driver ne "" && [get_property [get_cells -of_objects $driver] ref_name] eq $tie_cell} continue
        if {[get_property [get_pins $pin_name] slack_max] < 0.3} continue
        set slash [string last / $pin_name]
        set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
        set port_buffer [expr {[string match output* [$inst getName]] && [llength [[[$inst findITerm X] getNet] getBTerms]]}]
        if {$port_buffer} {
            replace_cell [get_cells [$inst getName]] sky130_fd_sc_hd__buf_12
            incr resized
            continue
        }
        set cell [expr {[dict get $far ratio] > 5000 ? "sky130_fd_sc_hd__buf_12" : "sky130_fd_sc_hd__buf_8"}]
        lassign [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getAvgXY] ok x y
        insert_buffer -buffer_cell $cell -load_pins [get_pins $pin_name] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name antenna_buffer -net_name antenna_net
        incr inserted
    }
    puts "Antenna repair: $resized port buffers resized, $inserted buffers inserted"
}

# The pass-through bus runs 2.2 mm on met3 into its port buffers, a ratio of
# about 16,000 on the default cell, so those buffers are made buf_12 first.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
global_route -start_incremental
foreach inst [get_cells output*] {
    set net [sta::sta_to_db_net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == input"]]]
    set box [$net getTermBBox]
    if {[$box dx] + [$box dy] > 1000 * $dbu} {
        replace_cell $inst sky130_fd_sc_hd__buf_12
    }
}
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/congestion_port_buffers.rpt

repair_antennas -jumper_only -iterations 1 -ratio_margin 30
check_antennas -report_file $build_dir/antenna_jumpers.rpt
global_route -start_incremental
buffer_far_gates $build_dir/antenna_jumpers.rpt
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/congestion_antenna_buffers.rpt

# Nets that the legalizer moved, and nets that only the diode margin flags,
# show up after the first round of diodes, so the buffers get a second pass.
# The margin is 10% since the SRAM inputs, whose gate area is estimated, are
# mostly buffered by then.
repair_antennas -diode_only -iterations 1 -ratio_margin 10
check_antennas -report_file $build_dir/antenna_diodes.rpt
global_route -start_incremental
buffer_far_gates $build_dir/antenna_diodes.rpt
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/congestion_antenna_buffers.rpt

repair_antennas -diode_only -iterations 4 -ratio_margin 10
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build_dir/congestion_antenna.rpt

check_antennas -report_file $build_dir/antenna_groute.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format full -digits 3 > $build_dir/groute_setup_paths_repaired.rpt
write_guides $build_dir/route.guide
write_db $build_dir/grouted.odb
