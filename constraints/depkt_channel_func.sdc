# Channel partition, functional mode

# Hold the test controls off. The test multiplexer then passes clk_video to the video tree,
# and the clock gates follow their functional enables.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
