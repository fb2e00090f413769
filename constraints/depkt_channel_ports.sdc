# Channel partition, functional port budgets

# Drive the inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Load the outputs
set_load 0.02 [all_outputs]

# Count budgets from the mean register clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set video_outside [at_mean_arrival clk_video]

# Budget the north edge
# Every port here is registered inside the partition. The top launches disp_* from its repeater
# stage and cfg_* from its delivery registers, and captures credit_return in its return repeater
# and stat_* in the register block, each at most 1,700 um from the pin. At the slow corner that
# side takes about 0.45 ns clock-to-output, 1.0 ns of buffered route, 0.1 ns of derate and up to
# 0.7 ns of skew between the trees, 2.3 ns in all. The top is given 5.0 ns, and the partition keeps
# 3.08 ns after uncertainty for a register placed beside its pin.
set north_inputs [get_ports {disp_* cfg_*}]
set north_outputs [get_ports {credit_return* stat_*}]
set_input_delay {*}$core_outside -max 5.0 $north_inputs
set_input_delay {*}$core_outside -min 0.0 $north_inputs
set_output_delay {*}$core_outside -max 5.0 $north_outputs
set_output_delay {*}$core_outside -min 0.0 $north_outputs

# Budget the south edge
# The top's launch registers lie in the south margin below pix_data, at most 800 um away along the
# pin row. That side takes about 0.45 ns clock-to-output, 0.5 ns of route, 0.05 ns of derate and
# up to 0.5 ns of video skew, 1.4 ns in all. The top is given 8.0 ns, and the partition keeps
# 5.08 ns after uncertainty.
set_output_delay {*}$video_outside -max 8.0 [get_ports pix_data*]
set_output_delay {*}$video_outside -min 0.0 [get_ports pix_data*]

# Budget each scan chain on its own clock
set_input_delay {*}$core_outside -max 5.0 [get_ports {scan_in[0]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$core_outside -max 5.0 [get_ports {scan_out[0]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[0]}]
set_input_delay {*}$video_outside -max 8.0 [get_ports {scan_in[1]}]
set_input_delay {*}$video_outside -min 0.0 [get_ports {scan_in[1]}]
set_output_delay {*}$video_outside -max 8.0 [get_ports {scan_out[1]}]
set_output_delay {*}$video_outside -min 0.0 [get_ports {scan_out[1]}]

# Bound the reset inputs
# Both resets are asserted asynchronously and released through synchronizers in each domain.
# Assertion must reach the farthest synchronizer, about 1.2 mm south of the pin, within 4.0 ns.
# The rest of the top's one-period bound covers its route from the west pins. The removal check
# is dropped because release is retimed by the synchronizers.
set_max_delay 4.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_video_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_video_n}]
