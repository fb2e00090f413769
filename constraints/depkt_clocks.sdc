# Block top, functional clocks

# Define the core clock
create_clock -name clk_core -period 8.333 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# Define the video clock
create_clock -name clk_video -period 13.4815 [get_ports clk_video]
set_clock_uncertainty -setup 0.4 [get_clocks clk_video]
set_clock_uncertainty -hold 0.05 [get_clocks clk_video]

# Forward the video clock at each channel's pin
foreach channel {0 1 2 3} {
  create_generated_clock -name vid${channel}_clk -source [get_ports clk_video] -divide_by 1 [get_ports vid${channel}_clk]
}

# Give the forwarded clocks the 10 ps that the window leaves over. The data window already
# holds 240 ps for matching, derate, pin spread and rise against fall.
set_clock_uncertainty 0.01 [get_clocks vid*_clk]

# Derate cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Bound the crossings from core to video
# The two clocks are asynchronous. Every path from core to video is bounded to one core period
# without clock latency, so that enable bits reach their synchronizers within one sample. A hold
# check across the crossing has no meaning and is dropped. Nothing crosses from video to core here.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_video]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_video]
