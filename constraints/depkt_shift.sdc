# Block top, scan shift mode

# Hold both test controls on. The test multiplexers then clock every video tree from clk_core,
# every clock gate is open, and the scan flip-flops shift.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Hold clk_video low. No register of either level runs on it in this mode, and the partitions'
# timing views, which are written in functional mode, would otherwise time their video pins here.
set_case_analysis 0 [get_ports clk_video]

# Bound the top's part of the partitions' video chains
# Each partition shifts its video chain on clk_core through its own test multiplexer, which its timing
# views, written in functional mode, cannot show: they time scan_in[1] and scan_out[1] on clk_video,
# which is held low here, so nothing would time the partitions' scan_out[1] pins to the top's ports.
# The partition's own shift-mode sign-off times each chain up to its pins, and the flat timing script
# times the whole chain through both netlists. Here the top bounds its wires and gates from those pins
# to its ports to half the shift period. (Its scan_in[1] pins take no bound: a partition input
# pin is no endpoint of the top's timing, and the functional mode times those ports on clk_video.)
set_max_delay 20.0 -ignore_clock_latency -from [get_pins {u_channel*/scan_out[1]}] \
  -to [get_ports {scan_out[1] scan_out[3] scan_out[5] scan_out[7]}]

# Define the shift clock
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# Forward the shift clock at each channel's pin
foreach channel {0 1 2 3} {
  create_generated_clock -name vid${channel}_clk -source [get_ports clk_core] -divide_by 1 [get_ports vid${channel}_clk]
}

# Derate cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drive the inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Load the outputs
set_load 0.02 [get_ports {s_axis_tready reg_ack reg_rdata* scan_out*}]
set_load 0.05 [get_ports {vid*_data* vid*_clk}]

# Count budgets from the mean register clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]

# Budget the scan ports
set_input_delay {*}$core_outside -max 4.2 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 4.2 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]

# Keep the functional budgets on the other ports
set ingress_inputs [get_ports {s_axis_tvalid s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tdest*}]
set_input_delay {*}$core_outside -max 3.75 $ingress_inputs
set_input_delay {*}$core_outside -min 0.0 $ingress_inputs
set_output_delay {*}$core_outside -max 3.75 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0.0 [get_ports s_axis_tready]
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$core_outside -max 4.2 $register_inputs
set_input_delay {*}$core_outside -min 0.0 $register_inputs
set_output_delay {*}$core_outside -max 4.2 $register_outputs
set_output_delay {*}$core_outside -min 0.0 $register_outputs

# Time the video outputs as plain outputs on the shift clock, which the launch registers run on here
set_output_delay {*}$core_outside -max 4.2 [get_ports vid*_data*]
set_output_delay {*}$core_outside -min 0.0 [get_ports vid*_data*]

# Bound the reset inputs
# Both resets are asserted asynchronously and released through synchronizers. Assertion must reach
# every synchronizer within one functional core period, and the removal check is dropped because
# release is retimed by the synchronizers.
set_max_delay 8.333 -ignore_clock_latency -from [get_ports {rst_core_n rst_video_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_video_n}]
