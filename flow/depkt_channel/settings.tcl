# Channel partition flow settings

# Libraries
set stage_libraries {}
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set line_bank_master RM_IHPSG13_1P_512x64_c2_bm_bist
set coverage_master RM_IHPSG13_1P_64x64_c2_bm_bist
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set macro_lefs [list $platform_dir/lef/$line_bank_master.lef $platform_dir/lef/$coverage_master.lef]
# The memories' Liberty states A_DOUT's 64 fF limit in farads under a
# picofarad unit, so the flow reads run-time copies that state it in pF.
set memory_lib_dir $::env(STAGE_DIR)/lib
set corner_libs [dict create \
  slow [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $memory_lib_dir/${line_bank_master}_slow_1p08V_125C.lib \
    $memory_lib_dir/${coverage_master}_slow_1p08V_125C.lib] \
  fast [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $memory_lib_dir/${line_bank_master}_fast_1p32V_m55C.lib \
    $memory_lib_dir/${coverage_master}_fast_1p32V_m55C.lib]]
set netlist $::env(STAGE_DIR)/synth/depkt_channel.v
set design depkt_channel

# Floorplan
# The width is fixed by the block row: 4 x 1,650 + 3 x 40 + 2 x 40 = 6,800 um.
# The height follows from the memory area plus the cell area after scan and
# repair, at the target utilization. A trial with shared tie cells on a
# 1,364.58 um core ended its global route stage at 504,200 um2 of cells, and
# detailed routing and the eco stage added 10,500 um2 in run rebuild. The
# estimate keeps about 6,000 um2 to spare above that, and the placed design
# stays above 48%, where the floorplan check's tolerance ends.
set die_width 1650.0
set core_margin 5.0
set target_utilization 0.52
set utilization_tolerance 0.04
set cell_area_estimate 521000.0
set remove_abc_buffers 1

# Macros
# Bands from south to north: video band, lower banks (MX), bank channel,
# upper banks (R0), write band. The coverage SRAM sits inside the bank
# channel, centred on the die with its pins facing south, and divides the
# channel into a read band below it and a write side above it. The video and
# write bands get what their logic needs, and the channel takes the rest of
# the height. The read band takes its share of the channel by the cell area
# of its units.
set video_band_min 110.0
set bank_channel_min 340.0
set write_band_min 70.0
set read_band_share 0.42
set macro_halo_x 10.0
set macro_halo_y 20.0
set bank_orient {R0 R0 MX MX}
set coverage_orient R0
set min_macro_channel 40.0

# Pins
# The north pins sit over the centre gap of the upper bank row, through
# which their nets reach the bank channel, at two Metal4 tracks apiece
set pin_layer Metal4
set north_pin_pitch 0.96
set north_pins {clk_core rst_core_n rst_video_n test_mode scan_en scan_in* scan_out*
  disp_* credit_return* cfg_* stat_*}
set south_pins {clk_video pix_data*}
set pix_pin_pitch 80.0

# Units by band: write band, bank channel, read band or video band. A bank
# row passes vertical wires only in the gap between its banks, about 280
# routable tracks, so every unit that reads or writes the banks or the
# coverage SRAM sits between the bank rows. No vertical track crosses the
# coverage SRAM either, so the units of the one-cycle read loop (scheduler,
# reader, coverage store) and the word converter keep to the read band below
# it, and the aligner and write queue to the channel above it. The write band
# keeps the configuration and status logic beside its pins. Each unit is
# fenced into its band during global placement.
set unit_bands {
  channel_control write
  pgroup_aligner channel
  write_queue channel
  sram_line_bank channel
  bank_scheduler read
  raster_reader read
  word_converter read
  coverage_store read
  sram_coverage read
  video_fifo south
  bt1120_output south
}
set default_band write
set port_strip_rows 3

# Power grid
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 13.6
set macro_strap_layer Metal5
set macro_strap_width 2.0
set macro_strap_pitch 15.0
set macro_strap_offset 4.0

# Scan chains
# Chain 0 takes the clk_core tree and chain 1 the clk_video tree. Each chain
# runs from its north pin down one half of its flip-flops and back up the
# other half, in stripes running east and west, so that it crosses each bank
# row once on the way down and once on the way back.
set scan_chains {0 clk_core 1 clk_video}
set scan_stripe_axis x
set scan_stripe_width 20.0
set asynchronous_inputs {rst_core_n rst_video_n}

# Placement
set place_density 0.60
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
# Data input ports whose nets keep their input buffer as the only load
set protected_input_ports {disp_* cfg_* scan_in*}
set tie_separation 5.0
set tie_fanout 8
set tie_reach 40.0
set setup_margin 0.0
set tns_end_percent 100

# Routing
set min_routing_layer Metal2
set max_routing_layer Metal5
# Metal2 keeps room for pin access only where cells are. A region value can
# only reduce a layer further, so the layer gets the gaps' value and the cell
# bands take 0.59 more, about 0.65 in all.
set layer_adjustments {Metal2 0.15 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set cell_band_metal2_adjustment 0.59

# Clock trees
set cts_root_buffer sg13g2_buf_8
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8}
set cts_cluster_size 8
# The clock tree stage balances its trees on the routed arrivals of a first
# tree that it builds, routes and extracts (clock_corrections.tcl)
set clock_calibration 1
set cts_cluster_diameter 100
# The tree builder puts a buffer every 500 um rather than every 200 um. In a
# scratch trial from run fit's placement to the route stage, the routed
# registers arrived 0.38 ns earlier at the median and 0.45 ns earlier at the
# latest, spread 0.489 ns against 0.557 ns, and setup before eco was
# -0.434 ns against -0.543 ns.
set cts_buffer_distance 500
# The tree builder balances each gate's subtree by delay chains at the
# root, which cost over 1 ns of insertion here. Without them the early
# leaves are padded after the tree is built.
set cts_extra_args {-no_insertion_delay}
# The memories' input hold time at the slow corner is 1.05 ns on A_DIN and
# A_BM, so their clock pins lead the registers by about 0.9 ns.
set memory_clock_lead 0.9
set memory_root_buffer sg13g2_buf_16
set memory_leaf_buffer sg13g2_buf_8
set memory_leaf_offset 8.0
set memory_delay_cell sg13g2_dlygate4sd1_1
set memory_delay_step 0.3
set memory_delay_limit 12
set hold_margin 0.05
set balance_rounds 8
set balance_quantile 0.97
set balance_step 0.12
set balance_buffer sg13g2_buf_4
set antenna_iterations 5
set antenna_margin 30
# Memory inputs are strengthened where their metal ratio, with the metal
# inside the memory that check_antennas leaves out, passes this limit on a
# layer that joins no diffusion. The kit's stricter count allows 200 and
# the project's check 220.
set strict_antenna_limit 180
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_end_iteration 64
set macro_masters [list $line_bank_master $coverage_master]
set min_clock_routing_layer Metal2
# Estimate the clock wires on Metal3 at 1.25 times its values. With the
# platform's clock wire values the tree stage's estimate was 0.55 ns early
# on average against the routed extraction of run strict's partition; this
# fits it with a mean error of +0.010 ns and 0.116 ns RMS over the
# registers, and in a trial from the tree stage through eco it took the
# functional register spread after eco from 0.846 to 0.539 ns.
set clock_wire_layer Metal3
set clock_wire_scale 1.25
# The video tree, short and lightly loaded, routes as Metal3 at its own
# values: on the routed extraction of run fit that scale met its registers
# with a mean error of +0.037 ns and 0.048 ns RMS, where 1.25 times them
# gave +0.383 ns. Balanced at 1.25, its padded branches arrived late and
# the partition's video registers spread 0.42 ns after eco, against 0.25 ns
# in run guard.
set clock_wire_scales {clk_video 1.0}
# Delay cells for the early leaves, each with the least gap in ns that it
# fills at the slow corner
set pad_cells {0.6 sg13g2_dlygate4sd3_1 0.25 sg13g2_dlygate4sd1_1 0.12 sg13g2_buf_4}
set clock_mux_master sg13g2_mux2_2
set clock_mux_test_pin A1
set clock_fanout_limit 8
set cts_split_buffer sg13g2_buf_8
set eco_setup_margin 0.2
