# Channel partition, flow constraints

# Read the functional clocks and port budgets
source [file join [file dirname [info script]] depkt_channel_clocks.sdc]
source [file join [file dirname [info script]] depkt_channel_ports.sdc]

# Budget the test controls
# test_mode and scan_en are left free here, unlike in the sign-off modes, so that clk_core also
# reaches the video tree through the test multiplexer and the flow repairs shift paths too.
set_input_delay {*}$core_outside -max 5.0 [get_ports {test_mode scan_en}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {test_mode scan_en}]

# Cut clk_core launches at the video outputs. The test multiplexer passes clk_core to the pix_data
# and video chain registers only in shift mode, where the shift constraints time these outputs on
# clk_core. Without the cut, the core to video bound would leave them 0.33 ns here.
set_false_path -from [get_clocks clk_core] -to [get_ports {pix_data* scan_out[1]}]
