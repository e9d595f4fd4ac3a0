# CLOCKS
# The bound of the asynchronous paths is one functional clk_core period, which
# a faster grade sets ahead of this file.
if {![info exists ::core_bound]} {
  set ::core_bound 7.0
}
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_fabric -period 40.0 [get_ports clk_fabric]
set_clock_uncertainty -setup 0.21 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
set_clock_uncertainty -setup 0.6 [get_clocks clk_fabric]
set_clock_uncertainty -hold 0.05 [get_clocks clk_fabric]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST CONTROLS
# Shift mode: every scan mux selects its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the core reset bypasses its release synchronizer.
set_case_analysis 1 [get_ports test_mode]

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

# CORE PORTS
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set core_inputs [get_ports {s_axis_tvalid s_axis_tdata* s_axis_tuser* m_axis_tready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {s_axis_tready m_axis_tvalid m_axis_tdata* m_axis_tlast m_axis_tuser* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max 10.0 $core_inputs
set_input_delay {*}$core_edge -min 0.0 $core_inputs
set_output_delay {*}$core_edge -max 10.0 $core_outputs
set_output_delay {*}$core_edge -min 0.0 $core_outputs

# FABRIC PORTS
set fabric_edge [at_mean_arrival clk_fabric]
set fabric_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hwdata* hready rst_fabric_n scan_in[7]}]
set fabric_outputs [get_ports {hrdata* hreadyout hresp scan_out[7]}]
set_input_delay {*}$fabric_edge -max 10.0 $fabric_inputs
set_input_delay {*}$fabric_edge -min 0.0 $fabric_inputs
set_output_delay {*}$fabric_edge -max 10.0 $fabric_outputs
set_output_delay {*}$fabric_edge -min 0.0 $fabric_outputs

# ENGINE RESET
# rst_core_n reaches every core register through the test bypass here and is
# driven without timing to either clock, so it keeps only a bound, counted
# from the port.
set_input_delay 0.0 -clock clk_core [get_ports rst_core_n]
set_max_delay $::core_bound -ignore_clock_latency -from [get_ports rst_core_n]
# Asynchronous input, see the bound above.
set_false_path -hold -from [get_ports rst_core_n]

# REGISTER PORT CROSSING
set fabric_held [get_cells {u_ahb_port.xfer_req* u_ahb_port.xfer_write* u_ahb_port.xfer_addr* u_ahb_port.xfer_wdata*}]
set core_capture [get_cells {u_core_registers.u_request_sync.first_stage* u_core_registers.command_* u_core_registers.select_*}]
set core_held [get_cells {u_core_registers.xfer_ack* u_core_registers.xfer_rdata* u_core_registers.xfer_error*}]
set fabric_capture [get_cells {u_ahb_port.u_ack_sync.first_stage* u_ahb_port.read_data* u_ahb_port.response_error*}]

# The two clocks come from separate tester channels, and the crossing keeps
# the functional bound of one clk_core period in this mode too.
set_max_delay $::core_bound -ignore_clock_latency -from $fabric_held -to $core_capture
# Asynchronous crossing, see the bound above.
set_false_path -hold -from $fabric_held -to $core_capture
# Same bound from the core side, as in functional mode.
set_max_delay $::core_bound -ignore_clock_latency -from $core_held -to $fabric_capture
# Asynchronous crossing, see the bound above.
set_false_path -hold -from $core_held -to $fabric_capture
