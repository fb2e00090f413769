# Block top, flat timing additions

# Bound the crossings inside the partitions
# The flat design holds each partition's own video to core crossings, which the top's constraints
# never see. They keep the partition's bound of one core period without clock latency, and no
# hold check.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_video] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_video] -to [get_clocks clk_core]
