# Channel partition, scan shift mode

# Hold both test controls on. The test multiplexer then clocks the video tree from clk_core,
# every clock gate is open, and the scan flip-flops shift.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Define the shift clock
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# Derate cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drive the inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Load the outputs
set_load 0.02 [all_outputs]

# Count budgets from the mean register clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]

# Keep the functional budgets, all on the shift clock
set north_inputs [get_ports {disp_* cfg_* scan_in*}]
set north_outputs [get_ports {credit_return* stat_* scan_out*}]
set_input_delay {*}$core_outside -max 5.0 $north_inputs
set_input_delay {*}$core_outside -min 0.0 $north_inputs
set_output_delay {*}$core_outside -max 5.0 $north_outputs
set_output_delay {*}$core_outside -min 0.0 $north_outputs
set_output_delay {*}$core_outside -max 8.0 [get_ports pix_data*]
set_output_delay {*}$core_outside -min 0.0 [get_ports pix_data*]

# Bound the reset inputs
# Both resets are asserted asynchronously and released through synchronizers. Assertion must
# reach the farthest synchronizer within 4.0 ns, and the removal check is dropped because release
# is retimed by the synchronizers.
set_max_delay 4.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_video_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_video_n}]
