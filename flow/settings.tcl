# Sahand-DOC flow settings, by stage

# Design and run
set design sahand_doc
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/sahand_doc"}]
set num_cores [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 8}]

# Kit views
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set slow_lib $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
set fast_lib $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
set typical_lib $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set sram_masters {
    sky130_sram_2kbyte_1rw1r_32x512_8
    sky130_sram_1kbyte_1rw1r_32x256_8
    sky130_sram_1kbyte_1rw1r_8x1024_8
}

# Run-time SRAM views from flow/macro_views.py: no 0.04 ns pin slew limit, antenna gate area on inputs
set sram_view_dir $build_dir/macros

# The probes and the low-power cells, and the cells that the kit's OpenLane
# configuration for sky130_fd_sc_hd keeps out of designs because of DRC
# (run 11's one npc.2 marker was at an and2_0 abutting an o21ai_1)
set dont_use_cells {
    sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__a2111oi_0 sky130_fd_sc_hd__a21boi_0 sky130_fd_sc_hd__and2_0
    sky130_fd_sc_hd__buf_16 sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s18_1
    sky130_fd_sc_hd__fa_4 sky130_fd_sc_hd__mux4_4 sky130_fd_sc_hd__o21ai_0
    sky130_fd_sc_hd__o311ai_0 sky130_fd_sc_hd__or2_0 sky130_fd_sc_hd__xor3_* sky130_fd_sc_hd__xnor3_*
}

# Synthesis
# Flops are mapped to plain cells with a scan twin (sdf*), swapped at the floorplan.
set synth_dont_use_cells {
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
    sky130_fd_sc_hd__dlclkp* sky130_fd_sc_hd__sdlclkp* sky130_fd_sc_hd__einv*
    sky130_fd_sc_hd__ebuf*
}
set clock_period_ps 12350
set tie_cell sky130_fd_sc_hd__conb_1

# Floorplan (um). 2:1, the smallest outline on which the cells at global
# placement fill about 46% of the free area and the global route has no
# overflow (run 18). The core edges lie on the site grid (0.46 x 2.72).
set die_area {0 0 2899.52 1449.76}
set core_area {10.12 13.6 2889.26 1436.16}
set site unithd
# Smallest AXI gap and first pair channel; the route grid sets the rest
set axi_gap 80.0
set pair_channel 30.0
set macro_halo 10.0
set island_rows 46.0
set sram_edge_pitch 6.9
set sram_edge_offset 0.8
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14

# Power grid
set power_net VPWR
set ground_net VGND
set rail_width 0.48
set met4_strap_width 1.6
set met4_strap_pitch 27.14
set met5_strap_width 1.6
set met5_strap_pitch 27.2

# Placement
set place_density 0.55
set scan_chains 8
set scan_flop_prefix sky130_fd_sc_hd__s
set lockup_cell sky130_fd_sc_hd__dlxtn_1

# Spare clusters
set spare_gates {nand2_2 nor2_2 and2_2 or2_2 a21oi_2 o21ai_2 a22o_2 o22a_2 inv_2 inv_2 buf_2 buf_2 mux2_2}
set spare_flops {sdfrtp_1 sdfrtp_1}
# A metal-only change can attach these to a net it routes again that breaks
# the antenna rule (revision B in run 11 left 4 such nets)
set spare_diodes {diode_2 diode_2}
set spare_share 0.035
set spare_reach 150.0
set spare_margin 15.0

# Routing
# Global-route reserve per layer: met1 carries the rails and most pin
# access, so it keeps the most spare room
set layer_adjustments {met1 0.40 met2 0.35 met3 0.1 met4 0.1}
set min_routing_layer met1
set max_routing_layer met4
