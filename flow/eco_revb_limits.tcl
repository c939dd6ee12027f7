# Revision B: nets over the slew or capacitance limit at ss, routed again
# inside the box of their pins
#
# The ECO's detailed routing also rips up and reroutes nets that it did not
# change, and some come back longer. Only wires may change here, so each
# such net is routed again within its pins' gcells and one gcell around
# them. The make target extracts each round's input in a session of its own
# and runs at most three rounds; a round that finds nothing over a limit
# writes the final database.
set ::env(TIMING_CORNERS) slow
source flow/setup.tcl
source flow/checks.tcl
source flow/guides.tcl
fconfigure stdout -buffering line
set start_time [clock seconds]

# Procedures of the ECO and timing ECO scripts, without their commands
proc load_procs {file_name names} {
    set file [open $file_name]
    set command ""
    foreach line [split [read $file] \n] {
        append command $line \n
        if {![info complete $command]} continue
        if {[regexp {^proc\s+(\S+)} $command -> name] && $name in $names} {
            uplevel #0 $command
        }
        set command ""
    }
    close $file
    foreach name $names {
        if {[info commands $name] eq ""} {
            error "limits: no proc $name in $file_name"
        }
    }
}
load_procs flow/eco_revb.tcl {cell_states all_guides}
load_procs flow/timing_eco.tcl {pin_box_guides}
load_procs flow/route_repair.tcl {multiport_nets}

set input $::env(LIMITS_INPUT)
set round $::env(LIMITS_ROUND)
read_db $build_dir/$input.odb
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer
set ::clock_tree_built 1
read_constraints constraints/func.sdc
read_spef -corner slow $build_dir/parasitics/$input.slow.spef
set start_states [cell_states]

# Nets within 3% of a limit or over it, the route repair's margin, since the
# sign-off extraction can read a pin slightly higher than the flow's. A net
# already routed in its pin box in an earlier round is not routed again.
set margin 0.03
set done_file $build_dir/limits_rerouted.txt
set done {}
if {[file exists $done_file]} {
    set file [open $done_file]
    set done [split [string trim [read $file]] \n]
    close $file
}
set over [dict create]
foreach check {-max_slew -max_capacitance} {
    set_cmd_units -capacitance fF -time ps
    tee -quiet -variable text [list report_check_types $check -max_count 500 -no_line_splits]
    set_cmd_units -capacitance pF -time ns
    set number {([-0-9.eE+]+)}
    set parsed 0
    foreach {line pin_name limit value slack state} [regexp -all -inline -line "^(\\S+)\\s+$number\\s+(\\S+)\\s+$number\\s+\\((VIOLATED|MET)\\)\$" $text] {
        if {$state eq "VIOLATED"} {
            incr parsed
        }
        if {$slack >= $margin * $limit} continue
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
        if {$pin eq ""} {
            set pin [get_pins -quiet $pin_name]
        }
        if {$pin eq ""} {
            error "limits: pin $pin_name of the $check report not found"
        }
        set net [get_full_name [get_nets -of_objects $pin]]
        puts "limits: round $round, $pin_name on $net at $check: $value against $limit"
        if {$net in $done} {
            if {$slack < 0} {
                error "limits: $net is still over $check after routing in its pin box"
            }
            continue
        }
        dict set over $net 1
    }
    if {[regexp -all {\(VIOLATED\)} $text] != $parsed} {
        error "limits: the $check report has violations in a form that is not parsed"
    }
}
puts "limits: round $round, [dict size $over] nets to route again"

proc write_final {} {
    global build_dir
    write_db $build_dir/final.odb
    write_def $build_dir/final.def
    set physical_cells {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
                lappend physical_cells [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical_cells $build_dir/final.v
    write_verilog -include_pwr_gnd $build_dir/final_pg.v
}

if {![dict size $over]} {
    write_final
    puts "limits: [expr {[clock seconds] - $start_time}] s"
    exit
}

# Routing again in the pin box; every other net keeps the guides of its
# own wires, as in the ECO's antenna rounds
set lines [gcell_lines]
set guides [all_guides]
dict for {name flag} $over {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
        error "limits: no net $name"
    }
    if {[$net getSigType] in {POWER GROUND}} {
        error "limits: $name is a supply net"
    }
    dict set guides [$net getName] [pin_box_guides $net $lines]
    lappend done $name
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
# Nets on pins with several ports (RESET_B of sdfrtp) are routed again on
# the guides of their own wires, as in every round of revision A's timing
# ECO: kept as wires, such a pin can lose its access point (DRT-1231).
set multiport 0
dict for {name net} [multiport_nets] {
    if {[dict exists $over $name] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr multiport
}
puts "limits: round $round, $multiport nets on pins with several ports are routed again on their own guides"
global_route -allow_congestion -congestion_report_file $build_dir/limits_congestion_$round.rpt
restore_guides $guides {li1 met1 met2 met3 met4} 1
set drc_report $build_dir/limits_drc_$round.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -droute_end_iter 64 -via_in_pin_bottom_layer li1 -via_in_pin_top_layer li1 -verbose 1
set violations 0
if {[file exists $drc_report]} {
    set file [open $drc_report]
    set violations [regexp -all -line {violation type} [read $file]]
    close $file
}
puts "limits: round $round, $violations routing violations"
if {$violations} {
    error "limits: detailed routing left $violations violations, see $drc_report"
}
set antenna_nets [check_antennas]
puts "limits: round $round, $antenna_nets nets break the antenna rule"
if {$antenna_nets} {
    error "limits: rerouted nets break the antenna rule"
}

# Wires only
global_connect
if {[cell_states] ne $start_states} {
    error "limits: cells changed"
}
set file [open $done_file w]
puts $file [join $done \n]
close $file
write_db $build_dir/limits_$round.odb
puts "limits: [expr {[clock seconds] - $start_time}] s"
