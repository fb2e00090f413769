# Block top, flow constraints

# Read the functional clocks and port budgets
source [file join [file dirname [info script]] depkt_clocks.sdc]
source [file join [file dirname [info script]] depkt_ports.sdc]

# Budget the test controls
# test_mode and scan_en are left free here, unlike in the sign-off modes, so that clk_core also
# reaches the video trees through the test multiplexers and the flow repairs shift paths too.
set_input_delay {*}$core_outside -max 4.2 [get_ports {test_mode scan_en}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {test_mode scan_en}]

# Cut the mixed-clock paths
# With test_mode free, clk_core and clk_video both reach the video registers through the test
# multiplexers, but in either mode only one of them does. A path launched by one and captured by
# the other there cannot occur, nor can a clk_core launch at a forwarded clock. The core to video
# crossings keep their bound.
set_false_path -from [get_clocks clk_video] -to [get_clocks clk_core]
set_false_path -from [get_clocks clk_core] -to [get_clocks vid*_clk]
