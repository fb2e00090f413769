# Channel partition, functional clocks

# Define the core clock
create_clock -name clk_core -period 8.333 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# Define the video clock
create_clock -name clk_video -period 13.4815 [get_ports clk_video]
set_clock_uncertainty -setup 0.4 [get_clocks clk_video]
set_clock_uncertainty -hold 0.05 [get_clocks clk_video]

# Derate cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Bound the crossings between core and video
# The two clocks are asynchronous. Every path between them is bounded to one core period without
# clock latency, so that Gray pointer bits and the FIFO words they qualify reach the far side
# within one sample of each other. A hold check across the crossing has no meaning and is dropped.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_video]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_video] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_video]
set_false_path -hold -from [get_clocks clk_video] -to [get_clocks clk_core]
