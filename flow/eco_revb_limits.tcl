# Revision B: nets over the slew or capacitance limit at ss, routed again
#
# The ECO's detailed routing also rips up and reroutes nets that it did not
# change, and some come back longer. Only wires may change here. Each such
# net takes its wire of revision A (REVB_START) back where its pins are
# revision A's, and is otherwise, or when that leaves it over a limit,
# routed again within its pins' gcells and one gcell around them. The make
# target extracts each round's input in a session of its own and runs at
# most four rounds; a round that finds nothing to route writes the final
# database.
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
# sign-off extraction can read a pin slightly higher than the flow's. Such a
# net first takes its wire of revision A back, where the ECO left its pins
# as they were, and the detailed router mends what that wire meets; it is
# routed in its pin box otherwise, or if it is still over a limit after
# that. A net still within the margin after an
# earlier round, but not over a limit, is not routed again.
set margin 0.03
set done_file $build_dir/limits_rerouted.txt
set done [dict create]
if {[file exists $done_file]} {
    set file [open $done_file]
    foreach line [split [string trim [read $file]] \n] {
        if {[llength $line] != 2} {
            error "limits: unparsed line in $done_file: $line"
        }
        dict set done {*}$line
    }
    close $file
}
# Nets that broke the antenna rule in their pin box in the round before,
# routed again here on met3 and met4 over the box
set antenna_file $build_dir/limits_antenna.txt
set antenna_fix {}
if {[file exists $antenna_file]} {
    set file [open $antenna_file]
    set antenna_fix [split [string trim [read $file]] \n]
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
        # The database's name, which the antenna report and the files of
        # earlier rounds use
        set odb_net [$block findNet $net]
        if {$odb_net eq "NULL"} {
            set odb_net [$block findNet [string map {[ \\[ ] \\]} $net]]
        }
        if {$odb_net eq "NULL"} {
            error "limits: no net $net in the database"
        }
        set net [$odb_net getName]
        puts "limits: round $round, $pin_name on $net at $check: $value against $limit"
        if {$net in $antenna_fix} continue
        if {[dict exists $done $net]} {
            if {$slack >= 0} continue
            if {[dict get $done $net] eq "pin_box"} {
                error "limits: $net is still over $check after routing in its pin box"
            }
            dict set over $net pin_box
            continue
        }
        if {![dict exists $over $net]} {
            dict set over $net revision_a
        }
    }
    if {[regexp -all {\(VIOLATED\)} $text] != $parsed} {
        error "limits: the $check report has violations in a form that is not parsed"
    }
}
puts "limits: round $round, [dict size $over] nets to route again, [llength $antenna_fix] on met3 and met4 for the antenna rule"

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

if {![dict size $over] && ![llength $antenna_fix]} {
    write_final
    puts "limits: [expr {[clock seconds] - $start_time}] s"
    exit
}

# Guides of a net that broke the antenna rule on met1 or met2 in its pin
# box: li1 to met3 only in each pin's gcell, met3 and met4 over the box, so
# that a gate sees no more than its own pin's gcell on the lower layers
proc upper_box_guides {net lines} {
    set tech [ord::get_db_tech]
    lassign $lines grid_x grid_y
    set boxes {}
    foreach box [pin_box_guides $net $lines] {
        set name [[lindex $box 0] getName]
        if {$name in {met3 met4}} {
            lappend boxes $box
        } elseif {$name eq "li1"} {
            lassign $box layer via_layer x0 y0 x1 y1
            foreach name {li1 met1 met2 met3} {
                set layer [$tech findLayer $name]
                lappend boxes [list $layer $layer $x0 $y0 $x1 $y1]
            }
        }
    }
    return $boxes
}

# Nets over the antenna ratio, from a check of the whole block
proc antenna_net_list {tag} {
    global build_dir
    set file_name $build_dir/limits_antenna_$tag.rpt
    file delete $file_name
    check_antennas -report_file $file_name
    if {![file exists $file_name]} {
        error "limits: check_antennas wrote no report"
    }
    set file [open $file_name]
    set nets {}
    set net ""
    while {[gets $file line] >= 0} {
        regexp {^Net: +(\S+)} $line -> net
        if {[string match "*VIOLATED*" $line] && $net ne "" && $net ni $nets} {
            lappend nets $net
        }
    }
    close $file
    return $nets
}
set antenna_before [antenna_net_list ${round}_before]
puts "limits: round $round, [llength $antenna_before] nets break the antenna rule before routing"

# Routing again in the pin box; every other net keeps the guides of its
# own wires, as in the ECO's antenna rounds
set lines [gcell_lines]
set guides [all_guides]
set tech [ord::get_db_tech]
set block_a NULL
if {[llength [lsearch -all -exact [dict values $over] revision_a]]} {
    set db_a [odb::dbDatabase_create]
    odb::read_db $db_a $::env(REVB_START)
    set block_a [[$db_a getChip] getBlock]
}
# A net's wire copied from revision A's database, op by op. Cells do not
# move between the revisions, so the wire meets the same pins.
proc copy_wire {net_a net} {
    set tech [ord::get_db_tech]
    set block [ord::get_db_block]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set wire [odb::dbWire_create $net]
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net_a getWire]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set ids [dict create]
    set ops 0
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        incr ops
        if {$op == $odb::dbWireDecoder_PATH} {
            $encoder newPath [$tech findLayer [[$decoder getLayer] getName]] [$decoder getWireType]
        } elseif {$op == $odb::dbWireDecoder_JUNCTION} {
            set value [$decoder getJunctionValue]
            if {![dict exists $ids $value]} {
                error "limits: copy: junction $value of [$net_a getName] before its point"
            }
            $encoder newPath [dict get $ids $value] [$decoder getWireType]
        } elseif {$op == $odb::dbWireDecoder_POINT} {
            lassign [$decoder getPoint] x y
            dict set ids [$decoder getJunctionId] [$encoder addPoint $x $y]
        } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint_ext] x y ext
            dict set ids [$decoder getJunctionId] [$encoder addPoint $x $y $ext]
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
            set via [$tech findVia [[$decoder getTechVia] getName]]
            if {$via eq "NULL"} {
                error "limits: copy: no tech via [[$decoder getTechVia] getName]"
            }
            dict set ids [$decoder getJunctionId] [$encoder addTechVia $via]
        } elseif {$op == $odb::dbWireDecoder_VIA} {
            set via [$block findVia [[$decoder getVia] getName]]
            if {$via eq "NULL"} {
                error "limits: copy: no block via [[$decoder getVia] getName]"
            }
            dict set ids [$decoder getJunctionId] [$encoder addVia $via]
        } elseif {$op == $odb::dbWireDecoder_RECT} {
            # A patch rectangle: its offsets are not readable from Tcl, so it
            # is left to the detailed router, which adds what a rule needs
            incr ::copy_rects
        } elseif {$op == $odb::dbWireDecoder_ITERM} {
            set iterm_a [$decoder getITerm]
            set inst [$block findInst [[$iterm_a getInst] getName]]
            if {$inst eq "NULL"} {
                error "limits: copy: no cell [[$iterm_a getInst] getName]"
            }
            $encoder addITerm [$inst findITerm [[$iterm_a getMTerm] getName]]
        } elseif {$op == $odb::dbWireDecoder_BTERM} {
            $encoder addBTerm [$block findBTerm [[$decoder getBTerm] getName]]
        } else {
            error "limits: copy: wire op $op of [$net_a getName] is not copied"
        }
    }
    $encoder end
    return $ops
}

# A net's pins as cell and pin names, to compare the revisions
proc pin_names {net} {
    set names {}
    foreach iterm [$net getITerms] {
        lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend names [$bterm getName]
    }
    return [lsort $names]
}
dict for {name method} $over {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "limits: no net $name"
    }
    if {[$net getSigType] in {POWER GROUND}} {
        error "limits: $name is a supply net"
    }
    if {$method eq "revision_a"} {
        set net_a [$block_a findNet $name]
        if {$net_a eq "NULL" || [$net_a getWire] eq "NULL" || [pin_names $net_a] ne [pin_names $net]} {
            set method pin_box
        }
    }
    if {$method eq "revision_a"} {
        set boxes {}
        foreach box [wire_guide_boxes $net_a $lines] {
            lassign $box layer via_layer x0 y0 x1 y1
            set layer [$tech findLayer [$layer getName]]
            lappend boxes [list $layer $layer $x0 $y0 $x1 $y1]
        }
        dict set guides $name $boxes
        set ::copy_rects 0
        puts "limits: round $round, $name takes revision A's wire, [copy_wire $net_a $net] ops, $::copy_rects patches left to the router"
    } else {
        dict set guides $name [pin_box_guides $net $lines]
        puts "limits: round $round, $name routed again in its pin box"
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    dict set over $name $method
    dict set done $name $method
}
foreach name $antenna_fix {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "limits: $antenna_file names no net $name"
    }
    dict set guides $name [upper_box_guides $net $lines]
    dict set over $name upper
    dict set done $name pin_box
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
set antenna_after [antenna_net_list ${round}_after]
set multiport_names [dict keys [multiport_nets]]
# A net that breaks the antenna rule with revision A's wire or after
# routing in its pin box goes to the next round on met3 and met4; any other net that breaks it, one on
# those guides included, stops the stage.
set antenna_new {}
set antenna_next {}
foreach name $antenna_after {
    if {$name in $antenna_before && $name ni $antenna_fix} continue
    if {$name in $antenna_fix} {
        set kind "met3 and met4 over its pin box"
    } elseif {[dict exists $over $name]} {
        set kind [expr {[dict get $over $name] eq "pin_box" ? "pin box" : "revision A's wire"}]
        lappend antenna_next $name
    } elseif {$name in $multiport_names} {
        set kind "own guides, several ports"
    } else {
        set kind "not routed again"
    }
    puts "limits: round $round, $name breaks the antenna rule after routing ($kind)"
    lappend antenna_new $name
}
puts "limits: round $round, [llength $antenna_after] nets break the antenna rule after routing, [llength $antenna_new] of them new, [llength $antenna_next] go to the next round"
if {[llength $antenna_new] != [llength $antenna_next]} {
    error "limits: routing again broke the antenna rule on [expr {[llength $antenna_new] - [llength $antenna_next]}] nets that the next round does not take"
}
set file [open $antenna_file w]
puts $file [join $antenna_next \n]
close $file

# Wires only
global_connect
if {[cell_states] ne $start_states} {
    error "limits: cells changed"
}
set file [open $done_file w]
dict for {name method} $done {
    puts $file [list $name $method]
}
close $file
write_db $build_dir/limits_$round.odb
puts "limits: [expr {[clock seconds] - $start_time}] s"
