# Pins by interface; sourced at the floorplan and again after global placement
set block [ord::get_db_block]
lassign $die_area die_llx die_lly die_urx die_ury
lassign $core_area core_llx core_lly core_urx core_ury
lassign [master_size [lindex $sram_masters 0]] store_width store_height

# West and east pins stay in the spine, north and south pins in the gap
# between the store pairs (AXI gap and south pin gap, both centred).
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
set gap_left [expr {($core_llx + $core_urx - $axi_gap) / 2.0 + 2.0}]
set gap_right [expr {($core_llx + $core_urx + $axi_gap) / 2.0 - 2.0}]

proc port_names {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[regexp $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary $names]
}

# Pass-through bus: bit i of pt_out lies at exactly the height of bit i of
# pt_in, every fourth met3 track, centred on the spine.
set pt_width [llength [port_names {^pt_in\[}]]
set pt_pitch 2.72
set pt_first [expr {($spine_low + $spine_high) / 2.0 - ($pt_width - 1) * $pt_pitch / 2.0}]
set pt_first [expr {round(($pt_first - 0.34) / 0.68) * 0.68 + 0.34}]
for {set bit 0} {$bit < $pt_width} {incr bit} {
    set y [expr {$pt_first + $bit * $pt_pitch}]
    place_pin -pin_name "pt_in\[$bit\]" -layer met3 -location [list $die_llx $y] -pin_size {0.8 0.3} -force_to_die_boundary
    place_pin -pin_name "pt_out\[$bit\]" -layer met3 -location [list $die_urx $y] -pin_size {0.8 0.3} -force_to_die_boundary
}

set west [concat [port_names {^cap_}] [port_names {^mv_}]]
set east [port_names {^rep_}]
set north [port_names {^axi_}]
set south [concat [port_names {^(clk|ring_clk|rst_n|ring_rst_n)$}] [port_names {^ring_(in|out)_}] \
               [port_names {^(scan_en|test_mode)$}] [port_names {^scan_(in|out)\[}]]

set_io_pin_constraint -pin_names $west -region left:$spine_low-$spine_high
set_io_pin_constraint -pin_names $east -region right:$spine_low-$spine_high
set_io_pin_constraint -pin_names $north -region top:$gap_left-$gap_right
set_io_pin_constraint -pin_names $south -region bottom:$gap_left-$gap_right

place_pins -hor_layers met3 -ver_layers {met2 met4} -min_distance 1 -min_distance_in_tracks
