# Block top, functional port budgets

# Drive the inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Load the outputs
set_load 0.02 [get_ports {s_axis_tready reg_ack reg_rdata* scan_out*}]
set_load 0.05 [get_ports {vid*_data* vid*_clk}]

# Count budgets from the mean register clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set video_outside [at_mean_arrival clk_video]

# Budget the AXI4-Stream ingress
set ingress_inputs [get_ports {s_axis_tvalid s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tdest*}]
set_input_delay {*}$core_outside -max 3.75 $ingress_inputs
set_input_delay {*}$core_outside -min 0.0 $ingress_inputs
set_output_delay {*}$core_outside -max 3.75 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0.0 [get_ports s_axis_tready]

# Budget the register port
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$core_outside -max 4.2 $register_inputs
set_input_delay {*}$core_outside -min 0.0 $register_inputs
set_output_delay {*}$core_outside -max 4.2 $register_outputs
set_output_delay {*}$core_outside -min 0.0 $register_outputs

# Budget the scan ports
# Each port gets the register port's 4.2 ns, since both reach the west edge from pads, on the
# clock of its chain. Chains 1, 3, 5, 7 (the partitions' video chains) and 10 run on clk_video.
set core_scan_inputs [get_ports {scan_in[0] scan_in[2] scan_in[4] scan_in[6] scan_in[8] scan_in[9]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[2] scan_out[4] scan_out[6] scan_out[8] scan_out[9]}]
set video_scan_inputs [get_ports {scan_in[1] scan_in[3] scan_in[5] scan_in[7] scan_in[10]}]
set video_scan_outputs [get_ports {scan_out[1] scan_out[3] scan_out[5] scan_out[7] scan_out[10]}]
set_input_delay {*}$core_outside -max 4.2 $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max 4.2 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$video_outside -max 4.2 $video_scan_inputs
set_input_delay {*}$video_outside -min 0.0 $video_scan_inputs
set_output_delay {*}$video_outside -max 4.2 $video_scan_outputs
set_output_delay {*}$video_outside -min 0.0 $video_scan_outputs

# Hold each channel's data within 250 ps of its forwarded clock at the pin
foreach channel {0 1 2 3} {
  set_output_delay -clock vid${channel}_clk -max -0.25 [get_ports vid${channel}_data*]
  set_output_delay -clock vid${channel}_clk -min 0.25 [get_ports vid${channel}_data*]
}

# Compare the data with the forwarded edge that launches it rather than the next one. With setup
# at 0 and hold at -1, both checks fall on the same edge and hold the data within 250 ps either way.
set_multicycle_path 0 -setup -from [get_clocks clk_video] -to [get_clocks vid*_clk]
set_multicycle_path -1 -hold -from [get_clocks clk_video] -to [get_clocks vid*_clk]

# Bound the reset inputs
# Both resets are asserted asynchronously and released through synchronizers in each domain.
# Assertion must reach every synchronizer within one core period, and the removal check is dropped
# because release is retimed by the synchronizers.
set_max_delay 8.333 -ignore_clock_latency -from [get_ports {rst_core_n rst_video_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_video_n}]
