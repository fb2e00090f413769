# Block top, functional mode

# Hold the test controls off. The test multiplexers then pass clk_video to every video tree,
# and the clock gates follow their functional enables.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
