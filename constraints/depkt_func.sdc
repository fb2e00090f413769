# Block top, functional mode

# Hold the test controls off. The test multiplexers then pass clk_video to every video tree,
# and the clock gates follow their functional enables.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Leave the core chains' scan inputs out of setup in this mode
# scan_en is held at 0 here, so no scan flip-flop of either level selects its scan input, and no register's
# next state depends on scan_in: the RTL reads no scan input in this mode, and sign-off's equivalence check
# proves every register's next state of the routed netlist equal to the RTL's with scan_en and test_mode
# at 0. These ports keep their hold check here and are timed for setup in shift mode, where they shift;
# scan_in[6] would otherwise be held to the 4.2 ns budget at 120 MHz across 5.5 mm to u_channel3. The
# video chains' inputs keep their setup check on clk_video, which they meet.
set_false_path -setup -from [get_ports {scan_in[0] scan_in[2] scan_in[4] scan_in[6] scan_in[8] scan_in[9]}]
