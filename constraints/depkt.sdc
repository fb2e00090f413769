# Block top, flow constraints

# Read the functional clocks and port budgets
source [file join [file dirname [info script]] depkt_clocks.sdc]
source [file join [file dirname [info script]] depkt_ports.sdc]

# Bound the test controls
# test_mode and scan_en are left free here, unlike in the sign-off modes, so that clk_core also
# reaches the video trees through the test multiplexers and the flow repairs shift paths too.
# Both are held constant in every sign-off mode and change only between shift and capture, which
# the tester spaces by a 40 ns shift period, so the flow bounds them to half of it and drops
# their hold check. The input delay only ties them to clk_core, and the bound replaces it.
set_input_delay {*}$core_outside 0.0 [get_ports {test_mode scan_en}]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {test_mode scan_en}]
set_false_path -hold -from [get_ports {test_mode scan_en}]

# Cut the mixed-clock paths
# With test_mode free, clk_core and clk_video both reach the video registers through the test
# multiplexers, but in either mode only one of them does. A path launched by one and captured by
# the other there cannot occur, nor can a clk_core launch at a forwarded clock. The core to video
# crossings keep their bound.
set_false_path -from [get_clocks clk_video] -to [get_clocks clk_core]
set_false_path -from [get_clocks clk_core] -to [get_clocks vid*_clk]

# Leave the forwarded clock windows out of repair
# With both corners loaded, the generated clocks take their latency from the fast corner against
# slow data, so the flow would chase windows that do not exist. The window is matched by
# construction in the clock tree step and judged with one corner loaded, at both corners, by
# sign-off and by the forwarded clock report.
set_false_path -to [get_ports vid*_data*]

# Bound the scan ports
# The chains shift only in test mode, at the 40 ns shift period, where the shift constraints give the
# ports their 4.2 ns budgets. The functional period would otherwise hold scan_in[6] to 4.2 ns across
# 5.5 mm to u_channel3, and the flow bounds the scan ports to half the shift period instead.
set_max_delay 20.0 -from [get_ports scan_in*]
set_max_delay 20.0 -to [get_ports scan_out*]

# Time the video chains' scan inputs on clk_core too
# In shift mode the video chains run on clk_core through the test multiplexers, but the functional budgets above
# give their scan inputs only clk_video, which the cut from clk_video to clk_core hides from the shift clock. A
# second minimum input delay on clk_core lets the flow see and repair their shift-mode hold.
set_input_delay {*}$core_outside -min 0.0 -add_delay [get_ports {scan_in[1] scan_in[3] scan_in[5] scan_in[7] scan_in[10]}]

# Set the flow's own electrical targets
# Repair met the Liberty's 300 fF on the placement estimate, and the dispatch repeaters' outputs still read
# 470 fF on the extracted layout, so the flow holds capacitance to two thirds of it. Slew is held to 1 ns, well
# inside the Liberty's 2.51 ns and small beside the 8.333 ns period at the slow corner, and fanout to the kit's
# 8, which two repair buffers exceeded with 16 and 17 loads.
set_max_transition 1.0 [current_design]
set_max_capacitance 0.2 [current_design]
set_max_fanout 8 [current_design]

# Guard the hold of the registers that capture the core input ports
# Flat timing counts the port budgets from the mean arrival of every clk_core register, the partitions' included,
# and the top's own sign-off from the top's registers alone. At the fast corner the flat mean came earlier, and in
# run strict s_axis_tdata to the skid buffer met hold by 0.018 ns at the top and missed it by 0.028 ns flat. The flow
# repairs these registers' hold to 0.1 ns more than the others, so that either budget passes. A pin's uncertainty
# replaces the clock's 0.05 ns, so the guard is set on top of it.
set input_hold_guard 0.1
set guarded_registers {}
foreach path [find_timing_paths -from [concat $ingress_inputs $register_inputs] -path_delay min \
    -group_path_count 10000 -endpoint_path_count 1] {
  lappend guarded_registers [get_cells -of_objects [get_property $path endpoint]]
}
set_clock_uncertainty -hold [expr {0.05 + $input_hold_guard}] [get_pins -of_objects $guarded_registers -filter "is_register_clock==1"]
