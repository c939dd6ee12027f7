# Buffer removal, electrical and setup repair, spare fill and legalization
source flow/setup.tcl
source flow/checks.tcl
read_db $build_dir/global.odb
set_parasitics
read_constraints constraints/func.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer
set_dont_use $dont_use_cells
set_placement_padding -masters $tie_cell -left 1 -right 1

# ABC's buffer chains go before repair buffers the nets again. Spare
# buffers are dont_touch and stay.
set synth_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$inst isDoNotTouch]} continue
    if {[regexp {^sky130_fd_sc_hd__(clk)?buf_[0-9]+$} [$master getName]]} {
        lappend synth_buffers [$inst getName]
    }
}
set buffer_cells [get_cells $synth_buffers]
if {[llength $buffer_cells] != [llength $synth_buffers]} {
    error "[llength $synth_buffers] synthesis buffers but [llength $buffer_cells] found by name"
}
puts "synthesis buffers: [llength $buffer_cells]"

# An empty list would strip every buffer
if {[llength $buffer_cells]} {
    remove_buffers {*}$buffer_cells
}

# Electrical repair with scan_en free, so that its tree is built too
unset_case_analysis [get_ports scan_en]
set_max_delay 40.0 -from [get_ports scan_en]
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 5 $tie_cell/LO
repair_tie_fanout -separation 5 $tie_cell/HI

# Setup repair in functional mode. Scan data pins are not checked here:
# scan_en is 0 in this mode, so SCD is never selected, and shift timing
# belongs to the shift mode at 40 ns.
set_case_analysis 0 [get_ports scan_en]
set_false_path -to [get_pins */SCD]
estimate_parasitics -placement

# The placed design is held to +0.6 ns with ideal clocks, so that the tree
# and routing start with margin (run 24 left +0.381 ns at the fetch's
# interpolator with weak cells that a repair to zero never touched)
repair_timing -setup -setup_margin 0.6 -sequence "unbuffer,sizeup,swap,buffer" -max_passes 200

source flow/spares_fill.tcl

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

check_endpoints
check_macros
check_supplies [list $power_net $ground_net]

# Reports in functional mode; the worst setup is at ss and the worst hold at ff
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end > $build_dir/place_setup_endpoints.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout capacitance slew} -digits 3 > $build_dir/place_setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $build_dir/place_hold_paths.rpt

write_db $build_dir/placed.odb
