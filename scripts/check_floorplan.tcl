# Floorplan and scan check of the placed database against the plan's targets
source flow/settings.tcl
source flow/checks.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/placed.odb"}]
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
start_items floorplan

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc overlap {a1 a2 b1 b2} {
    return [expr {max(0, min($a2, $b2) - max($a1, $b1))}]
}

# Targets from the plan
set utilization_target 46.0
set utilization_tolerance 2.0
set minimum_pair_channel 25.0
set chain_count 8

set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}
set core [$block getCoreArea]
set die [$block getDieArea]

# Macros by role
proc role {inst} {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {u_(raw|rep)_store_([0-3])[./]} $name -> kind deck] && [string match *32x512* $master]} {
        return "${kind}_$deck"
    }
    if {[regexp {u_prev_field[./]} $name] && [string match *32x256* $master]} {
        return buffer
    }
    if {[regexp {u_history[./]} $name] && [string match *8x1024* $master]} {
        return history
    }
    return ""
}
foreach inst $macros {
    set macro([role $inst]) $inst
}
set roles {raw_0 raw_1 rep_0 rep_1 raw_2 raw_3 rep_2 rep_3 buffer history}
set missing {}
foreach name $roles {
    if {![info exists macro($name)]} {
        lappend missing $name
    }
}
result macros_found [expr {[llength $missing] == 0 && [llength $macros] == 10}] \
    "[llength $macros] macros, missing: [expr {[llength $missing] ? $missing : {none}}]"
if {[llength $missing]} {
    puts "floorplan check: stopped, the other items need every macro"
    exit 1
}

# Orientation: port 0 of the stores and port 1 of the prefetch buffer face the spine
set expected {raw_0 MY raw_1 R0 rep_0 MY rep_1 R0 raw_2 R180 raw_3 MX rep_2 R180 rep_3 MX buffer MX history MY}
set wrong {}
foreach {name orientation} $expected {
    if {[$macro($name) getOrient] ne $orientation} {
        lappend wrong "$name [$macro($name) getOrient]"
    }
}
result macro_orientation [expr {[llength $wrong] == 0}] [expr {[llength $wrong] ? "wrong: $wrong" : "rows R0/MY north, MX/R180 south, pairs mirrored, buffer MX, history MY"}]

proc pin_centre {inst pin} {
    set iterm [$inst findITerm $pin]
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set facing {}
foreach name {raw_0 raw_1 rep_0 rep_1} {
    lassign [pin_centre $macro($name) {dout0[0]}] x y
    if {$y > [[$macro($name) getBBox] yMin] + 5 * $dbu} { lappend facing $name }
}
foreach name {raw_2 raw_3 rep_2 rep_3} {
    lassign [pin_centre $macro($name) {dout0[0]}] x y
    if {$y < [[$macro($name) getBBox] yMax] - 5 * $dbu} { lappend facing $name }
}
lassign [pin_centre $macro(buffer) {dout1[0]}] x y
if {$y > [[$macro(buffer) getBBox] yMin] + 5 * $dbu} { lappend facing buffer }
result read_pins_face_spine [expr {[llength $facing] == 0}] [expr {[llength $facing] ? "facing away: $facing" : "every read port faces the spine"}]

# Each pair shares its channel with its port 0 address pins
set apart {}
foreach {left right} {raw_0 raw_1 rep_0 rep_1 raw_2 raw_3 rep_2 rep_3} {
    lassign [pin_centre $macro($left) {addr0[8]}] left_x
    lassign [pin_centre $macro($right) {addr0[8]}] right_x
    set channel [um [expr {[[$macro($right) getBBox] xMin] - [[$macro($left) getBBox] xMax]}]]
    if {$left_x < [[$macro($left) getBBox] xMax] - 5 * $dbu || $right_x > [[$macro($right) getBBox] xMin] + 5 * $dbu || $channel < $minimum_pair_channel} {
        lappend apart "$left/$right [format %.1f $channel] um"
    }
}
result pair_channels [expr {[llength $apart] == 0}] [expr {[llength $apart] ? "faults: $apart" : "port 0 address pins of each pair in a channel of at least $minimum_pair_channel um"}]

# Rows at the core edge: flush in x, and in y inside the halo, where no row is left
set halo_dbu [expr {round($macro_halo * $dbu)}]
set off {}
foreach name {raw_0 raw_1 rep_0 rep_1} {
    set gap [expr {[$core yMax] - [[$macro($name) getBBox] yMax]}]
    if {$gap < 0 || $gap >= $halo_dbu} { lappend off "$name [um $gap] um below the core top" }
}
foreach name {raw_2 raw_3 rep_2 rep_3} {
    set gap [expr {[[$macro($name) getBBox] yMin] - [$core yMin]}]
    if {$gap < 0 || $gap >= $halo_dbu} { lappend off "$name [um $gap] um above the core bottom" }
}
foreach name {raw_0 raw_2} {
    if {[[$macro($name) getBBox] xMin] != [$core xMin]} { lappend off "$name not at the core west edge" }
}
foreach name {rep_1 rep_3 buffer} {
    if {[[$macro($name) getBBox] xMax] != [$core xMax]} { lappend off "$name not at the core east edge" }
}
if {[[$macro(history) getBBox] xMin] != [$core xMin]} { lappend off "history not at the core west edge" }
foreach name $roles {
    set top [um [[$macro($name) getBBox] yMax]]
    set phase [expr {fmod($top - $sram_edge_offset + 1000 * $sram_edge_pitch, $sram_edge_pitch)}]
    if {min($phase, $sram_edge_pitch - $phase) > 0.01} { lappend off "$name top edge $top um" }
}
result macro_edges [expr {[llength $off] == 0}] [expr {[llength $off] ? [join $off {, }] : "stores and islands at the core edges, top edges at $sram_edge_offset um above a multiple of $sram_edge_pitch um"}]

# Islands: at least island_rows of placeable rows to either store row
foreach island {buffer history} {
    set box [$macro($island) getBBox]
    set below 1e9
    set above 1e9
    foreach name {raw_0 raw_1 rep_0 rep_1 raw_2 raw_3 rep_2 rep_3} {
        set other [$macro($name) getBBox]
        if {[overlap [$box xMin] [$box xMax] [$other xMin] [$other xMax]] == 0} continue
        if {[$other yMin] >= [$box yMax]} {
            set above [expr {min($above, [um [expr {[$other yMin] - [$box yMax]}]] - 2 * $macro_halo)}]
        } else {
            set below [expr {min($below, [um [expr {[$box yMin] - [$other yMax]}]] - 2 * $macro_halo)}]
        }
    }
    result island_rows_$island [expr {$above >= $island_rows && $below >= $island_rows}] \
        "[format %.1f $below] um below, [format %.1f $above] um above, at least $island_rows"
}

# Keep-outs: no standard cell inside a macro's halo
set halo_dbu [expr {round($macro_halo * $dbu)}]
set intruders {}
foreach inst $cells {
    set box [$inst getBBox]
    foreach other $macros {
        set keep [$other getBBox]
        if {[overlap [$box xMin] [$box xMax] [expr {[$keep xMin] - $halo_dbu}] [expr {[$keep xMax] + $halo_dbu}]] > 0 &&
            [overlap [$box yMin] [$box yMax] [expr {[$keep yMin] - $halo_dbu}] [expr {[$keep yMax] + $halo_dbu}]] > 0} {
            lappend intruders [$inst getName]
            break
        }
    }
}
result macro_halos [expr {[llength $intruders] == 0}] \
    "[llength $intruders] cells within $macro_halo um of a macro[expr {[llength $intruders] ? ", for example [lrange $intruders 0 4]" : ""}]"

# Utilization of the free area: rows that the halos leave, less blockages
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set area [expr {double([$box dx]) * [$box dy]}]
    foreach blockage [$block getBlockages] {
        set blocked [$blockage getBBox]
        set area [expr {$area - double([overlap [$box xMin] [$box xMax] [$blocked xMin] [$blocked xMax]]) * [overlap [$box yMin] [$box yMax] [$blocked yMin] [$blocked yMax]]}]
    }
    set row_area [expr {$row_area + $area}]
}
set cell_area 0.0
foreach inst $cells {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set free_mm2 [expr {$row_area / $dbu / $dbu / 1e6}]
set cell_mm2 [expr {$cell_area / $dbu / $dbu / 1e6}]
set utilization [expr {100.0 * $cell_area / $row_area}]
result utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
    [format "%.1f%% of %.3f mm2 free area (%.3f mm2 of cells), target %.0f%% +/- %.0f" $utilization $free_mm2 $cell_mm2 $utilization_target $utilization_tolerance]

# Pins by interface
proc pin_side {bterm} {
    global die
    set box [$bterm getBBox]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box yMin] <= [$die yMin]} { return south }
    return inside
}
set misplaced {}
set signal_layers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    switch -regexp -- $name {
        {^(cap_|mv_|pt_in\[)} { set side west }
        {^(rep_|pt_out\[)} { set side east }
        {^axi_} { set side north }
        default { set side south }
    }
    if {[llength [$bterm getBPins]] == 0 || [pin_side $bterm] ne $side} {
        lappend misplaced "$name"
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict incr signal_layers [[$box getTechLayer] getName]
        }
    }
}
result pin_sides [expr {[llength $misplaced] == 0}] \
    [expr {[llength $misplaced] ? "[llength $misplaced] off their side: [lrange $misplaced 0 9]" : "capture, vectors and pt_in west; rep and pt_out east; AXI north; ring, clocks, resets and scan south"}]

set order_faults {}
set pt_width 0
while {[set in_term [$block findBTerm "pt_in\[$pt_width\]"]] ne "NULL"} {
    set out_term [$block findBTerm "pt_out\[$pt_width\]"]
    if {$out_term eq "NULL" || [llength [$in_term getBPins]] == 0 || [llength [$out_term getBPins]] == 0} {
        lappend order_faults "bit $pt_width missing"
    } else {
        set in_box [$in_term getBBox]
        set out_box [$out_term getBBox]
        if {[$in_box yMin] != [$out_box yMin] || [$in_box yMax] != [$out_box yMax]} {
            lappend order_faults "bit $pt_width at [um [$in_box yMin]] and [um [$out_box yMin]] um"
        }
    }
    incr pt_width
}
result pass_through_order [expr {$pt_width == 137 && [llength $order_faults] == 0}] \
    [expr {[llength $order_faults] ? "[llength $order_faults] faults: [lrange $order_faults 0 4]" : "$pt_width bits, pt_out at the height of pt_in bit for bit"}]

# Routing layers: signals on met1 to met4, supply pins on met5
set layer_faults {}
if {$min_routing_layer ne "met1" || $max_routing_layer ne "met4"} {
    lappend layer_faults "flow routes $min_routing_layer to $max_routing_layer"
}
foreach layer [dict keys $signal_layers] {
    if {$layer ni {met1 met2 met3 met4}} {
        lappend layer_faults "signal pins on $layer"
    }
}
foreach net [list $power_net $ground_net] {
    set supply [$block findNet $net]
    set layers {}
    if {$supply ne "NULL"} {
        foreach bterm [$supply getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    lappend layers [[$box getTechLayer] getName]
                }
            }
        }
    }
    if {[lsort -unique $layers] ne "met5"} {
        lappend layer_faults "$net pins on [expr {[llength $layers] ? [lsort -unique $layers] : {nothing}}]"
    }
}
foreach wire_net [$block getNets] {
    if {[$wire_net getSigType] in {POWER GROUND} || [$wire_net getWire] eq "NULL"} continue
    lappend layer_faults "[$wire_net getName] already has wires"
    break
}
result routing_layers [expr {[llength $layer_faults] == 0}] \
    [expr {[llength $layer_faults] ? [join $layer_faults {, }] : "signals $min_routing_layer to $max_routing_layer, $power_net and $ground_net pins on met5"}]

# Scan: every flop a scan flop, eight chains from scan_in to scan_out, balanced
set plain {}
set scan_flops {}
set enable_faults 0
set enable_net [[$block findBTerm scan_en] getNet]

# Repair buffers nets, so scan nets are traced through buffers
proc is_buffer {inst} {
    return [regexp {__(buf|clkbuf|dlygate|dlymetal)[a-z0-9]*_[0-9]+$} [[$inst getMaster] getName]]
}
proc source_net {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![is_buffer $driver]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
    return $net
}

foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[regexp {^sky130_fd_sc_hd__df} $master]} {
        lappend plain [$inst getName]
    } elseif {[regexp {^sky130_fd_sc_hd__sdf} $master]} {
        lappend scan_flops $inst
        set sce_net [[$inst findITerm SCE] getNet]
        if {$sce_net eq "NULL" || [source_net $sce_net] ne $enable_net} {
            incr enable_faults
        }
    }
}
result scan_flops [expr {[llength $plain] == 0 && [llength $scan_flops] > 0 && $enable_faults == 0}] \
    "[llength $scan_flops] scan flops, [llength $plain] plain flops, $enable_faults with SCE off scan_en"

set on_chain [dict create]
set lengths {}
set chain_faults {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set in_term [$block findBTerm "scan_in\[$chain\]"]
    set out_term [$block findBTerm "scan_out\[$chain\]"]
    if {$in_term eq "NULL" || $out_term eq "NULL"} {
        lappend chain_faults "chain $chain has no ports"
        continue
    }
    set net [$in_term getNet]
    set length 0
    set ended 0
    while {$net ne "NULL"} {
        # Repair can put the next scan input anywhere in a buffer tree
        set tree [list $net]
        set next NULL
        for {set i 0} {$i < [llength $tree] && $next eq "NULL" && !$ended} {incr i} {
            set tree_net [lindex $tree $i]
            if {[lsearch -exact [$tree_net getBTerms] $out_term] >= 0} {
                set ended 1
                break
            }
            foreach iterm [$tree_net getITerms] {
                set pin [[$iterm getMTerm] getName]
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {$pin eq "SCD" || ($pin eq "D" && [string match *dlxtn* $master])} {
                    set next $inst
                    break
                }
                if {$pin eq "A" && [is_buffer $inst] && ![dict exists $on_chain $inst]} {
                    dict set on_chain $inst $chain
                    lappend tree [[$inst findITerm X] getNet]
                }
            }
        }
        if {$ended || $next eq "NULL" || [dict exists $on_chain $next]} break
        dict set on_chain $next $chain
        if {[string match *sdf* [[$next getMaster] getName]]} {
            incr length
        }
        set net [[$next findITerm Q] getNet]
    }
    if {!$ended} {
        lappend chain_faults "chain $chain breaks after $length flops"
    }
    lappend lengths $length
}
set chained 0
foreach inst $scan_flops {
    if {[dict exists $on_chain $inst]} { incr chained }
}
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : 0}]
result scan_chains [expr {[llength $chain_faults] == 0 && $chained == [llength $scan_flops] && $spread <= 1}] \
    "lengths $lengths, $chained of [llength $scan_flops] flops on a chain[expr {[llength $chain_faults] ? ", [join $chain_faults {, }]" : ""}]"

finish_items
