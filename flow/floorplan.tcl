# Outline, macros, pins, taps, scan flops and power grid
source flow/setup.tcl
source flow/scan.tcl
read_db $build_dir/synth.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Outline and rows
initialize_floorplan -die_area $die_area -core_area $core_area -site $site

make_tracks li1 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.17 -y_pitch 0.34
make_tracks met1 -x_offset 0.17 -x_pitch 0.34 -y_offset 0.17 -y_pitch 0.34
make_tracks met2 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.23 -y_pitch 0.46
make_tracks met3 -x_offset 0.34 -x_pitch 0.68 -y_offset 0.34 -y_pitch 0.68
make_tracks met4 -x_offset 0.46 -x_pitch 0.92 -y_offset 0.46 -y_pitch 0.92
make_tracks met5 -x_offset 1.70 -x_pitch 3.40 -y_offset 1.70 -y_pitch 3.40

# Macros are found by master and instance name, whatever the hierarchy separator
proc find_macro {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    if {[llength $found] != 1} {
        error "expected one $master matching $pattern, found [llength $found]: $found"
    }
    return [lindex $found 0]
}

# SRAMs route best with their top edge 0.8 um above a multiple of 6.9 um.
# Rows lie on a 2.72 um grid, so a store row sits up to 6.9 um inside the
# core edge, in its halo, where the rows are cut anyway.
proc edge_grid {top rounding} {
    global sram_edge_pitch sram_edge_offset
    set steps [tcl::mathfunc::$rounding [expr {($top - $sram_edge_offset) / $sram_edge_pitch}]]
    return [expr {$steps * $sram_edge_pitch + $sram_edge_offset}]
}

proc edge_aligned_y {centre height} {
    return [expr {[edge_grid [expr {$centre + $height / 2.0}] round] - $height}]
}

lassign $core_area core_llx core_lly core_urx core_ury
lassign [lindex $sram_masters 0] store_master
lassign [master_size $store_master] store_width store_height

# Store rows: the north row is R0 and the south row MX, so port 0 faces the
# spine. Each pair is mirrored (MY beside R0) so its west-edge port 0 pins
# share the pair channel. The outer stores are flush with the core edges.
# The inner west store's pin edge (its west edge) and the inner east
# store's pin edge (its east edge) lie 0.8 um inside a route cell, as the
# top edges do; with a route cell mostly over the macro, the pins had no
# capacity (run 18, attempts D and E). The first channel and the AXI gap
# are the smallest that allow it, and the second channel takes the rest.
set inner_west_x [expr {ceil(($core_llx + $store_width + $pair_channel + $sram_edge_offset) / $sram_edge_pitch) * $sram_edge_pitch - $sram_edge_offset}]
set inner_east_x [expr {ceil(($inner_west_x + 2 * $store_width + $axi_gap - $sram_edge_offset) / $sram_edge_pitch) * $sram_edge_pitch + $sram_edge_offset - $store_width}]
set row_x [list $core_llx $inner_west_x $inner_east_x [expr {$core_urx - $store_width}]]
set channels [list [expr {$inner_west_x - $core_llx - $store_width}] [expr {$core_urx - $store_width - $inner_east_x - $store_width}]]
if {[tcl::mathfunc::min {*}$channels] < 25.0} {
    error "pair channels of $channels um, under the 25 um that the port 0 pins need"
}
puts "pair channels [format {%.2f %.2f} {*}$channels] um, AXI gap [format %.2f [expr {$inner_east_x - $inner_west_x - $store_width}]] um"

set north_y [expr {[edge_grid $core_ury floor] - $store_height}]
set south_y [expr {[edge_grid [expr {$core_lly + $store_height}] ceil] - $store_height}]
set rows {
    north {raw 0} {raw 1} {rep 0} {rep 1}
    south {raw 2} {raw 3} {rep 2} {rep 3}
}
set orient(north) {MY R0 MY R0}
set orient(south) {R180 MX R180 MX}
foreach {row a b c d} $rows {
    set y [set ${row}_y]
    foreach store [list $a $b $c $d] x $row_x orientation $orient($row) {
        lassign $store kind deck
        set name [find_macro $store_master "u_${kind}_store_${deck}\[./\]"]
        place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    }
}

# Islands at mid-height of the spine, with at least island_rows of rows to either row
set spine_low [expr {$south_y + $store_height}]
set spine_high $north_y
set spine_centre [expr {($spine_low + $spine_high) / 2.0}]

proc place_island {master pattern centre_x centre_y orientation} {
    global spine_low spine_high macro_halo island_rows site
    lassign [master_size $master] width height
    set x [expr {round(($centre_x - $width / 2.0) / 0.46) * 0.46}]
    set y [edge_aligned_y $centre_y $height]
    set below [expr {$y - $spine_low - 2 * $macro_halo}]
    set above [expr {$spine_high - $y - $height - 2 * $macro_halo}]
    if {$below < $island_rows || $above < $island_rows} {
        error "$master island leaves [format %.1f $below] um and [format %.1f $above] um of rows, under $island_rows"
    }
    place_macro -macro_name [find_macro $master $pattern] -location [list $x $y] -orientation $orientation -exact
}

# Islands flush with the west and east core edges. The west and east pins
# then lie in the strips beside them and their wires run straight along the
# strips; with a column of rows outside each island they had to turn around
# it, and the strips overflowed where they met the logic.
#
# Prefetch buffer at the east edge, read port (port 1) facing down
lassign [master_size [lindex $sram_masters 1]] buffer_width
set buffer_centre [expr {$core_urx - $buffer_width / 2.0}]
place_island [lindex $sram_masters 1] {u_prev_field[./].*u_macro} $buffer_centre $spine_centre MX

# History at the west edge, mirrored so that its port 0 pins face the
# spine and only the tied-off port 1 faces the core edge
lassign [master_size [lindex $sram_masters 2]] history_width
set history_centre [expr {$core_llx + $history_width / 2.0}]
place_island [lindex $sram_masters 2] {u_history[./].*u_macro} $history_centre $spine_centre MY

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# Channels between stores: soft blockages keep logic out of their mouths,
# so the port 0 pins and the north and south pins route freely.
proc block_channel {x1 y1 x2 y2} {
    create_blockage -region [list $x1 $y1 $x2 $y2] -soft
}
foreach y [list $south_y $north_y] {
    set y2 [expr {$y + $store_height}]
    foreach left [lrange $row_x 0 2] right [lrange $row_x 1 3] {
        block_channel [expr {$left + $store_width}] $y $right $y2
    }
}

# Taps, with rows cut around every macro's halo
tapcell -distance $tap_distance -tapcell_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# tapcell leaves the rows of the pair channels, about 10 um between the
# halos, without a tap, so a cell placed there broke the 15 um tap rule
# (run 19's first early sign-off). Each row without a tap gets one at its
# west end; with the tap in the middle, neither half held a buf_12, and
# the global-route stage could not legalize two wire repeaters (run 19's
# second start).
set tap_master [[ord::get_db] findMaster $tap_cell]
array unset row_taps
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tap_master} {
        lappend row_taps([[$inst getBBox] yMin]) [[$inst getBBox] xMin]
    }
}
set added_taps 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set tapped 0
    if {[info exists row_taps([$box yMin])]} {
        foreach x $row_taps([$box yMin]) {
            if {$x >= [$box xMin] && $x < [$box xMax]} {
                set tapped 1
                break
            }
        }
    }
    if {$tapped} continue
    set x [$box xMin]
    set tap [odb::dbInst_create $block $tap_master "TAP_ROW_$added_taps"]
    $tap setOrient [$row getOrient]
    $tap setLocation $x [$box yMin]
    $tap setPlacementStatus LOCKED
    incr added_taps
}
puts "taps added in rows without one: $added_taps"

# Pins by interface
source flow/pins.tcl

# Plain flops become scan flops; the chains are stitched after global placement
set swapped [swap_scan_flops scan_en]
puts "scan flops: $swapped"

# Power grid
source flow/pdn.tcl

write_db $build_dir/floorplan.odb
