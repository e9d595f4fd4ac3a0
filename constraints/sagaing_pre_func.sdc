# CLOCKS
# A faster grade sets the clk_core period, and the bound of one period that
# the asynchronous paths below take, in a file read ahead of this one.
if {![info exists ::core_period]} {
  set ::core_period 7.1428
  set ::core_bound 7.0
}
create_clock -name clk_core -period $::core_period [get_ports clk_core]
create_clock -name clk_fabric -period 20.0 [get_ports clk_fabric]
set_clock_uncertainty -setup 0.21 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
set_clock_uncertainty -setup 0.6 [get_clocks clk_fabric]
set_clock_uncertainty -hold 0.05 [get_clocks clk_fabric]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST CONTROLS
# The layout flow sets ::test_controls_free before it reads this file. The
# shift paths through the scan muxes are then timed and get hold repair, and
# both ports keep only a bound (see the end of this file).
if {![info exists ::test_controls_free] || !$::test_controls_free} {
  # Functional mode: no shift, so every scan mux selects its functional input.
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode: the core reset goes through its release synchronizer.
  set_case_analysis 0 [get_ports test_mode]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core clk_fabric}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.010 [get_ports {s_axis_tready hrdata* hreadyout hresp scan_out*}]
set_load 0.020 [get_ports {m_axis_tvalid m_axis_tdata* m_axis_tlast m_axis_tuser*}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SAMPLE STREAM
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set sample_inputs [get_ports {s_axis_tvalid s_axis_tdata* s_axis_tuser*}]
set_input_delay {*}$core_edge -max 2.9 $sample_inputs
set_input_delay {*}$core_edge -min 0.0 $sample_inputs
set_output_delay {*}$core_edge -max 2.9 [get_ports s_axis_tready]
set_output_delay {*}$core_edge -min 0.0 [get_ports s_axis_tready]

# PIXEL STREAM
set pixel_outputs [get_ports {m_axis_tvalid m_axis_tdata* m_axis_tlast m_axis_tuser*}]
set_input_delay {*}$core_edge -max 3.6 [get_ports m_axis_tready]
set_input_delay {*}$core_edge -min 0.0 [get_ports m_axis_tready]
set_output_delay {*}$core_edge -max 3.6 $pixel_outputs
set_output_delay {*}$core_edge -min 0.0 $pixel_outputs

# REGISTER PORT
set fabric_edge [at_mean_arrival clk_fabric]
set register_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hwdata* hready rst_fabric_n}]
set register_outputs [get_ports {hrdata* hreadyout hresp}]
set_input_delay {*}$fabric_edge -max 9.0 $register_inputs
set_input_delay {*}$fabric_edge -min 0.0 $register_inputs
set_output_delay {*}$fabric_edge -max 9.0 $register_outputs
set_output_delay {*}$fabric_edge -min 0.0 $register_outputs

# SCAN CHAINS
set core_chains_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_chains_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set fabric_chain_in [get_ports {scan_in[7]}]
set fabric_chain_out [get_ports {scan_out[7]}]

# The chains exist once layout has stitched them. Before that, scan_in reads
# nothing and scan_out is tied low. During layout the scan ports are timed
# against the mean clock arrival, so that their hold is repaired for shift
# mode.
set chain_nets [get_nets -quiet scan_in*]
set stitched [llength [get_pins -quiet -of_objects $chain_nets]]
if {$stitched && (![info exists ::test_controls_free] || !$::test_controls_free)} {
  # No tester drives or reads the chains in functional mode, so the scan
  # ports have no budget here and keep only a bound of one clk_core period.
  # Their delays are set against the ideal edge, so that the bound counts
  # from the port and not from the mean clock arrival.
  set_input_delay 0.0 -clock clk_core $core_chains_in
  set_output_delay 0.0 -clock clk_core $core_chains_out
  set_input_delay 0.0 -clock clk_fabric $fabric_chain_in
  set_output_delay 0.0 -clock clk_fabric $fabric_chain_out
  set_max_delay $::core_bound -ignore_clock_latency -from [get_ports scan_in*]
  # Scan ports are static in functional mode, see the bound above.
  set_false_path -hold -from [get_ports scan_in*]
  # The chain outputs get the same bound as the inputs.
  set_max_delay $::core_bound -ignore_clock_latency -to [get_ports scan_out*]
  # Scan ports are static in functional mode, see the bound above.
  set_false_path -hold -to [get_ports scan_out*]
} else {
  set_input_delay {*}$core_edge 0.0 $core_chains_in
  set_output_delay {*}$core_edge 0.0 $core_chains_out
  set_input_delay {*}$fabric_edge 0.0 $fabric_chain_in
  set_output_delay {*}$fabric_edge 0.0 $fabric_chain_out
}

# ENGINE RESET
# rst_core_n asserts at any time and passes a synchronizer on each clock,
# so it is bounded like a crossing. Its delay is set against the ideal edge,
# not the mean clock arrival, so that the bound counts from the port.
set_input_delay 0.0 -clock clk_core [get_ports rst_core_n]
set_max_delay $::core_bound -ignore_clock_latency -from [get_ports rst_core_n]
# Asynchronous input, see the bound above.
set_false_path -hold -from [get_ports rst_core_n]

# REGISTER PORT CROSSING
set fabric_held [get_cells {u_ahb_port.xfer_req* u_ahb_port.xfer_write* u_ahb_port.xfer_addr* u_ahb_port.xfer_wdata*}]
set core_capture [get_cells {u_core_registers.u_request_sync.first_stage* u_core_registers.command_* u_core_registers.select_*}]
set core_held [get_cells {u_core_registers.xfer_ack* u_core_registers.xfer_rdata* u_core_registers.xfer_error*}]
set fabric_capture [get_cells {u_ahb_port.u_ack_sync.first_stage* u_ahb_port.read_data* u_ahb_port.response_error*}]

# The core takes the held request words two clk_core edges after the request
# reached its first synchronizer stage, so they must settle within one
# clk_core period.
set_max_delay $::core_bound -ignore_clock_latency -from $fabric_held -to $core_capture
# Asynchronous crossing, see the bound above.
set_false_path -hold -from $fabric_held -to $core_capture
# The register port takes the held answer two clk_fabric edges after the
# acknowledge reached its first synchronizer stage. The same bound of one
# clk_core period keeps both directions alike.
set_max_delay $::core_bound -ignore_clock_latency -from $core_held -to $fabric_capture
# Asynchronous crossing, see the bound above.
set_false_path -hold -from $core_held -to $fabric_capture

# TEST CONTROLS DURING LAYOUT
if {[info exists ::test_controls_free] && $::test_controls_free} {
  set_input_delay 0.0 -clock clk_core [get_ports {scan_en test_mode}]
  # scan_en and test_mode only change between tests, so they get a bound of
  # one clk_core period and no hold check.
  set_max_delay $::core_bound -ignore_clock_latency -from [get_ports {scan_en test_mode}]
  # Static test controls, see the bound above.
  set_false_path -hold -from [get_ports {scan_en test_mode}]
}
