# Global placement, spare clusters, scan chains and pins
source flow/setup.tcl
source flow/scan.tcl
source flow/checks.tcl
read_db $build_dir/floorplan.odb
set_parasitics
read_constraints constraints/func.sdc

# The flow leaves scan_en free, so that scan shift paths are timed and get
# hold repair with the functional ones. scan_en itself only has to settle
# within a shift period, so its fanout is bounded by that and not by clk.
unset_case_analysis [get_ports scan_en]
set_max_delay 40.0 -from [get_ports scan_en]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer
set_dont_use $dont_use_cells

# conb_1 beside some cells breaks npc.2
set_placement_padding -masters $tie_cell -left 1 -right 1

# Placement without pins, then pins by the placed cells
global_placement -skip_io -density $place_density

# Read-data capture cells in front of their SRAM pins, held there while the
# rest is placed again
source flow/capture.tcl
set capture_cells [place_capture_cells $macro_halo]
puts "capture cells: [llength $capture_cells]"
foreach inst $capture_cells {
    $inst setPlacementStatus FIRM
}

source flow/pins.tcl
global_placement -density $place_density

# Spare clusters over the placed logic, then the chains by location. With
# the spares placed before the second placement, the pins pulled a few
# cells into the gaps between stores, over 400 um from any cluster.
source flow/spares.tcl
set lockups [stitch_scan_chains $scan_chains clk ring_clk $lockup_cell]
puts "lockup latches: $lockups"
global_connect

# Spares and capture cells stay near their sites, but repair may resize
# them, so the legalizer must be free to move them again
foreach inst [concat $spare_insts $capture_cells] {
    $inst setPlacementStatus PLACED
}

# Legal positions, so that the floorplan and spare checks (CI stops here)
# see no cell in a halo
detailed_placement

# Checks that stop the flow
check_endpoints
check_macros
check_supplies [list $power_net $ground_net] 0

write_db $build_dir/global.odb
