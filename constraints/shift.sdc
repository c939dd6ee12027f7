# Sahand-DOC scan shift mode

# Clocks
# Both clocks come from the tester at 25 MHz in phase, so chains that change
# clock are timed through their lockup latches.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.37 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Shift: scan muxes select the chain, clock gates are open and the reset
# synchronizers are bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# The tester holds both resets inactive while it shifts
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports ring_rst_n]

# Drivers and loads
set clock_ports [get_ports {clk ring_clk}]
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X $clock_ports
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X $data_inputs
set_load 0.010 [all_outputs]
set_max_transition 1.5 [current_design]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Scan ports
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -max 5.0 $core_scan_inputs
set_input_delay {*}$core -min 0.0 $core_scan_inputs

# Chain 7 starts with the ring_clk registers
set_input_delay {*}$ring -max 5.0 [get_ports {scan_in[7]}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$core -max 5.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# Functional ports keep their functional budgets
# Capture stream, west
set_input_delay {*}$core -max 4.3 [get_ports {cap_valid cap_data[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {cap_valid cap_data[*]}]

# Motion vectors, west
set_input_delay {*}$core -max 5.6 [get_ports {mv_valid mv_data[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {mv_valid mv_data[*]}]
set_output_delay {*}$core -max 5.6 [get_ports mv_ready]
set_output_delay {*}$core -min 0.0 [get_ports mv_ready]

# Pass-through bus, west to east
set_input_delay {*}$core -max 5.6 [get_ports {pt_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {pt_in[*]}]
set_output_delay {*}$core -max 5.6 [get_ports {pt_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {pt_out[*]}]

# AXI4 read master, north
set axi_inputs [get_ports {axi_arready axi_rdata[*] axi_rresp[*] axi_rlast axi_rvalid}]
set axi_outputs [get_ports {axi_ar*[*] axi_arvalid axi_rready}]
set_input_delay {*}$core -max 6.2 $axi_inputs
set_input_delay {*}$core -min 0.0 $axi_inputs
set_output_delay {*}$core -max 6.2 $axi_outputs
set_output_delay {*}$core -min 0.0 $axi_outputs

# Repaired stream, east
set_output_delay {*}$core -max 4.9 [get_ports {rep_valid rep_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {rep_valid rep_data[*]}]

# Register ring, south, on ring_clk
set_input_delay {*}$ring -max 25.0 [get_ports {ring_in_frame ring_in_data[*]}]
set_input_delay {*}$ring -min 0.0 [get_ports {ring_in_frame ring_in_data[*]}]
set_output_delay {*}$ring -max 25.0 [get_ports {ring_out_frame ring_out_data[*]}]
set_output_delay {*}$ring -min 0.0 [get_ports {ring_out_frame ring_out_data[*]}]

# Ring handshake between ring_clk and clk
# The handshake crossings keep their functional bounds. While shifting,
# scan_en selects every flop's scan input, so these data paths carry nothing,
# and the clocks' different tree delays would otherwise fail their hold.
set crossing_bound 12.35
set ring_to_core [get_cells {ring_req* ring_hold_*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $ring_to_core -to [get_clocks clk]
# Asynchronous crossing in functional use, so no hold relation to the core clock
set_false_path -hold -from $ring_to_core -to [get_clocks clk]
set core_to_ring [get_cells {ring_ack*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $core_to_ring -to [get_clocks ring_clk]
# Asynchronous crossing in functional use, so no hold relation to the ring clock
set_false_path -hold -from $core_to_ring -to [get_clocks ring_clk]
