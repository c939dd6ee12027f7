# Pins by interface; sourced at the floorplan and again after global placement
set block [ord::get_db_block]
lassign $die_area die_llx die_lly die_urx die_ury
lassign $core_area core_llx core_lly core_urx core_ury
lassign [master_size [lindex $sram_masters 0]] store_width store_height

# North and south pins sit in the gap between the store pairs (AXI gap and
# south pin gap, both centred), west and east pins in the strips beside the
# islands.
set spine_low $core_lly
set spine_high $core_ury
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne [lindex $sram_masters 0]} continue
    set box [$inst getBBox]
    if {[$box yMin] < ($core_lly + 20.0) * [$block getDbUnitsPerMicron]} {
        set spine_low [expr {max($spine_low, double([$box yMax]) / [$block getDbUnitsPerMicron])}]
    } else {
        set spine_high [expr {min($spine_high, double([$box yMin]) / [$block getDbUnitsPerMicron])}]
    }
}
set spine_low [expr {$spine_low + $macro_halo}]
set spine_high [expr {$spine_high - $macro_halo}]
# The AXI gap lies between the second and third stores of the north row
set north_edges {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne [lindex $sram_masters 0]} continue
    set box [$inst getBBox]
    if {[$box yMin] >= $spine_high * [$block getDbUnitsPerMicron]} {
        lappend north_edges [list [$box xMin] [$box xMax]]
    }
}
set north_edges [lsort -integer -index 0 $north_edges]
if {[llength $north_edges] != 4} {
    error "pins: [llength $north_edges] stores in the north row"
}
set gap_left [expr {double([lindex $north_edges 1 1]) / [$block getDbUnitsPerMicron] + 2.0}]
set gap_right [expr {double([lindex $north_edges 2 0]) / [$block getDbUnitsPerMicron] - 2.0}]

proc port_names {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[regexp $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary $names]
}

# Pin bands: from the store row to the island on each side of the spine
proc island_box {master} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            set box [$inst getBBox]
            return [list [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        }
    }
    error "no $master"
}
lassign [island_box [lindex $sram_masters 2]] west_low west_high
lassign [island_box [lindex $sram_masters 1]] east_low east_high
# The bands start one global-route cell clear of the store rows. The cell
# that holds a store's edge has no vertical capacity, and the end stores'
# tied-off port 1 address pins lie in it; with pins in that cell too, run 18's
# attempt C left its two overflows there.
set route_cell $sram_edge_pitch
set band_south_low [expr {ceil(($spine_low - $macro_halo) / $route_cell) * $route_cell}]
set band_north_high [expr {floor(($spine_high + $macro_halo) / $route_cell) * $route_cell}]
set band_south_high [expr {min($west_low, $east_low) - 1.0}]
set band_north_low [expr {max($west_high, $east_high) + 1.0}]

# Pass-through bus: bit i of pt_out at exactly the height of bit i of pt_in,
# on every met3 track, the low half in the south band and the rest in the north band
set pt_width [llength [port_names {^pt_in\[}]]
set pt_pitch 0.68
set south_first [expr {ceil(($band_south_low - 0.34) / 0.68) * 0.68 + 0.34}]
set north_last [expr {floor(($band_north_high - 0.34) / 0.68) * 0.68 + 0.34}]

# Each band also holds its edge ports, one met3 track apart and with one
# track to spare for the pin placer's grid. The bus is split in proportion
# to the tracks that each band has left after its port.
set south_ports [expr {max([llength [port_names {^cap_}]], [llength [port_names {^rep_}]])}]
set north_ports [llength [port_names {^mv_}]]
set south_tracks [expr {int(floor(($band_south_high - $south_first) / $pt_pitch)) + 1}]
set north_tracks [expr {int(floor(($north_last - $band_north_low) / $pt_pitch)) + 1}]
set south_left [expr {$south_tracks - $south_ports - 1}]
set north_left [expr {$north_tracks - $north_ports - 1}]
if {$south_left + $north_left < $pt_width} {
    error "edge bands hold $south_tracks and $north_tracks met3 tracks, too few for $pt_width pass-through bits, $south_ports and $north_ports ports"
}
set pt_south [expr {round(double($pt_width) * $south_left / ($south_left + $north_left))}]
set pt_south [expr {min($south_left, max($pt_width - $north_left, $pt_south))}]
set north_first [expr {$north_last - ($pt_width - $pt_south - 1) * $pt_pitch}]
puts "pass-through: bits 0 to [expr {$pt_south - 1}] south, $pt_south to [expr {$pt_width - 1}] north; band tracks $south_tracks and $north_tracks"
for {set bit 0} {$bit < $pt_width} {incr bit} {
    if {$bit < $pt_south} {
        set y [expr {$south_first + $bit * $pt_pitch}]
    } else {
        set y [expr {$north_first + ($bit - $pt_south) * $pt_pitch}]
    }
    place_pin -pin_name "pt_in\[$bit\]" -layer met3 -location [list $die_llx $y] -pin_size {0.8 0.3} -force_to_die_boundary
    place_pin -pin_name "pt_out\[$bit\]" -layer met3 -location [list $die_urx $y] -pin_size {0.8 0.3} -force_to_die_boundary
}
set south_pt_top [expr {$south_first + $pt_south * $pt_pitch}]
set north_pt_bottom [expr {$north_first - $pt_pitch}]

set north [port_names {^axi_}]
set south [concat [port_names {^(clk|ring_clk|rst_n|ring_rst_n)$}] [port_names {^ring_(in|out)_}] \
               [port_names {^(scan_en|test_mode)$}] [port_names {^scan_(in|out)\[}]]

set_io_pin_constraint -pin_names [port_names {^cap_}] -region left:$south_pt_top-$band_south_high
set_io_pin_constraint -pin_names [port_names {^mv_}] -region left:$band_north_low-$north_pt_bottom
set_io_pin_constraint -pin_names [port_names {^rep_}] -region right:$south_pt_top-$band_south_high
set_io_pin_constraint -pin_names $north -region top:$gap_left-$gap_right
set_io_pin_constraint -pin_names $south -region bottom:$gap_left-$gap_right

place_pins -hor_layers met3 -ver_layers {met2 met4} -min_distance 1 -min_distance_in_tracks
