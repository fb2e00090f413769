# Block top flow settings

# Libraries
set stage_libraries {top_common.tcl}
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set partition_master depkt_channel
set channel_dir $::env(CHANNEL_DIR)
set view_dir $channel_dir/abstract
set macro_lefs [list $view_dir/$partition_master.lef]
set corner_libs [dict create \
  slow [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib $view_dir/${partition_master}_slow.lib] \
  fast [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $view_dir/${partition_master}_fast.lib]]
set netlist $::env(STAGE_DIR)/synth/depkt.v
set design depkt

# Partition views
# Each view is written in a session with its corner alone. The memories are
# read from the partition's run-time copies, whose A_DOUT limit is in pF.
set line_bank_master RM_IHPSG13_1P_512x64_c2_bm_bist
set coverage_master RM_IHPSG13_1P_64x64_c2_bm_bist
set view_source $channel_dir/final.odb
set view_corners {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
set view_sdc_files [list $::env(PROJECT_DIR)/constraints/depkt_channel_func.sdc \
  $::env(PROJECT_DIR)/constraints/depkt_channel_clocks.sdc \
  $view_dir/sdc/depkt_channel_ports.sdc]

# Floorplan
# The south edge holds 84 video pins and clk_video at the 80 um pad pitch,
# 85 x 80 = 6,800 um, and the outline is about 4:1.
set die_width 6800.0
set die_height 1700.0
set core_margin 5.0
set remove_abc_buffers 1
set tie_separation 5.0
set clock_delay_master sg13g2_dlygate4sd1_1
set clock_delay_pattern *u_forward_delay*

# Partitions
# Four partitions in a row, 40 um apart and 40 um from the west and east
# edges: 4 x 1,650 + 3 x 40 + 2 x 40 = 6,800 um. The pitch is rounded down to
# the 0.48 um Metal4 track pitch, so that each partition's pins land on the
# top's tracks. The channels come out at 39.6 um, and centring the row on
# the track grid leaves 40.32 um at the west edge and 40.88 um at the east.
# The 40 um south margin is rounded up to whole rows (41.58 um). The north
# strip keeps the rest of the height, 1,700 - 41.58 - 1,391.04 = 267.38 um
# with the planned partition. The partition's size and pins are read from
# its abstract.
# The halo keeps the top's Metal1 rails off the partitions' edges.
set partition_channel 40.0
set south_margin 40.0
set partition_halo 1.0
set track_pitch_x 0.48

# Pins
set edge_pin_layer Metal4
set west_pin_layer Metal3
set north_pins {s_axis_*}
set west_pins {reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata* clk_core
  rst_core_n rst_video_n test_mode scan_in* scan_out*}
# scan_en reaches every scan flop, the farthest in the east output stage.
# From the south end of the west edge that branch is 6.8 mm long, against
# 8.3 mm from the north strip.
set west_south_pins {scan_en}
set south_pins {vid*_data* vid*_clk clk_video}
set video_pin_pitch 80.0
set axis_pin_pitch 5.0
# The west pins stand beside the north strip, 105 of them in 267 um, at
# five Metal3 tracks apiece
set west_pin_pitch 2.1

# Power grid
# TopMetal2 straps of 10 um at a 40 um pitch leave 10 um between VDD and
# VSS, over the 5 um that lines wider than 5 um need. The offset puts one
# pair over the south margin.
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 13.6
set top_strap_layer TopMetal2
set top_strap_width 10.0
set top_strap_pitch 40.0
set top_strap_offset 10.0
set top_strap_spacing_min 5.0
set top_strap_wide 5.0
set top_strap_parallel 50.0

# Placement regions
# Cells keep their module's name only on registers, so every other cell
# joins the region of the registers it connects to. Nets with more pins than
# the limit (clocks, resets, enables) carry no membership.
# Regions are sized at 65% cell density: at 50% the loss counters' 32-bit
# subtracts spread over 550 um and missed by 0.5 ns.
set region_fanout_limit 24
set region_density 0.65
set cluster_units {
  ingress {u_skid. u_parser. u_dispatch.}
  loss {u_loss.}
  repeater_west {u_dispatch.u_repeater_west.}
  repeater_east {u_dispatch.u_repeater_east.}
  registers {u_config.}
  output0 {u_video_output0.}
  output1 {u_video_output1.}
  output2 {u_video_output2.}
  output3 {u_video_output3.}
  video_reset {u_video_reset.}
}
# A cell joins a repeater's cluster only when it feeds the repeater's
# registers. Logic behind the repeaters' credit return registers belongs to
# the credit counters that read it: when it joined the repeaters, the
# dispatch credit path crossed from the ingress cluster to both repeaters
# and back (4.5 mm of wire, -1.273 ns in run eco).
set reader_side_clusters {repeater_west repeater_east}
set repeater_height 100.0
set video_stage_overhang 10.0
set dispatch_limit 1700.0

# Root clock gates
# The capture gate, whose enable comes from the s_axis_tvalid pin, is split
# into copies of at most 8 loads beside its registers, so that each copy's
# clock pin arrives with its registers' clock. The ingress gate's enable
# comes from registers alone, so it stays at the root of its tree and stops
# the whole tree while idle; it gets one copy for each clock group below.
# The output gates stay whole, because their enables come from ungated video
# registers with most of a 13.5 ns period to spare, and one gate per channel
# keeps the forwarded clock and its data on one branch.
set clock_gate_master sg13g2_slgcp_1
set gate_splits {*u_capture_gate.u_cell* 8}
# The credit gate's registers lie in the centre and in both repeaters. As
# one gate in the west group its tree clocked the east repeater's credit
# return registers at 7.11 ns at slow, 0.9 ns behind the top's register
# mean (scratch run rootgate), so it also gets a copy for each group.
# The register gate drives 616 registers: the register block in the
# registers group, the loss counters' read registers in the centre and the
# routes' pipeline stages out to the repeaters. As one gate its tree
# spanned the core, and the read registers and far pipeline stages were
# the top's latest core registers, 0.52 ns behind the top's mean on the
# flat routed extraction (scratch run step), above the 97th percentile that
# the padding reaches. It gets a copy for each group too.
set group_gate_splits {*u_ingress_gate.u_cell* *u_credit_gate.u_cell* *u_register_gate.u_cell*}

# Output stages
# Every video pin, the forwarded clock's too, is driven by the same buffer
# placed under it, with the launch register or clock delay beside it.
set video_port_buffer sg13g2_buf_4
set launch_register_master sg13g2_sdfrbpq_1
set launch_inverted_master sg13g2_sdfrbp_1
set launch_branch_buffer sg13g2_buf_1
# At the slow corner a launch register's clock-to-output exceeds the clock
# delay cell's by about 0.15 ns on Q and falls short by about 0.1 ns on the
# inverted output of the bits that reset to 1. Small buffers after the delay
# cell centre the clock between them. With one, the routed data of run
# rebuild spread from 0.115 ns before to 0.291 ns after the clock at the
# slow corner, centred 0.09 ns late, so a second one followed it. With the
# output lines rooted at their loads' centre, a scratch run on the layout of
# run release put the data 0.036 to 0.049 ns early against that clock on
# every channel (margins 0.000 to 0.021 ns at slow). One sg13g2_buf_4 is
# about 0.055 ns faster at slow than two sg13g2_buf_1 (0.13 against 0.19 ns
# on a rising edge into the output buffer), and 0.035 ns at fast.
set forward_trim_cells {sg13g2_buf_4}
set launch_pin_reach 20.0
# After routing, the eco stage centres each channel's data on its forwarded
# clock on the routed extraction. In run capture channel 2's data spread
# 0.46 ns at slow against the 0.5 ns window, and the bits that reset to 1,
# launched from the faster inverted output, were the earliest. Delay cells
# go before the output buffers of the earliest bits while that narrows the
# window at both corners; then the trim cell with the widest margin is
# taken from the list, in rounds until the margin reaches the target. On
# scratch run dispatch's routed top this gave 0.044 to 0.071 ns, against
# -0.086 to 0.030 ns before. The stage reads a margin below the aim as a
# negative slack. The window is measured with the pessimism of the shared
# path taken out at the output gate, about 0.015 ns wider than sign-off
# reads it.
set forward_window_channels {vid0 vid1 vid2 vid3}
set forward_window_half 0.25
set forward_window_aim 0.015
set forward_window_target 0.04
set forward_window_trims {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1 sg13g2_dlygate4sd1_1
  sg13g2_dlygate4sd2_1}
set forward_window_delays {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1}
set forward_window_steps 6

# Scan chains
# Chains 0 to 7 pass through the partitions. The top's clk_core flip-flops
# are split south and north into chains 8 and 9, so that both run the length
# of the north strip from the west pins. The stripes run north and south,
# and each chain goes east along one half of its flip-flops and returns
# along the other. Chain 10, one row in the south margin, goes out in a
# single pass.
set scan_chains {8 clk_core 9 clk_core 10 clk_video}
set scan_stripe_axis y
set scan_stripe_width 20.0
set asynchronous_inputs {rst_core_n rst_video_n}
set scan_out_gate sg13g2_and2_1

# Placement
set place_density 0.70
# Timing-driven global placement stopped in its first virtual repair with
# the fences in place (RSZ-2008). With its first pass delayed to 30%
# overflow it ran, but ended 0.6 ns worse on the functional paths.
set place_timing_driven 0
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set setup_margin 0.0
# Global route repairs setup to this margin, as the partition's does. With
# none, the routed top lost 0.53 ns against the global route estimate, which
# the eco stage's sizing recovered only in part (-0.319 ns); with 0.5 ns it
# ended at +0.061 ns (runs/top_clock_groups.rst).
set route_setup_margin 0.5
set tns_end_percent 100

# Routing
set min_routing_layer Metal2
set max_routing_layer TopMetal1
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}

# Clock trees
# The top's own register trees are built as in the partition. Each
# partition's clock pins hang on a trunk of their own along the lowest row
# of the north strip (clk_core) or the south margin (clk_video), with a
# repeater over each pin but the farthest, repeaters at most 1,000 um apart
# between them, and a tap buffer over each pin. Near taps get delay
# cells until they match the farthest, and the top's register trees are
# then delayed at their roots until their mean arrival matches the
# partitions' registers.
set cts_root_buffer sg13g2_buf_8
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8}
set cts_cluster_size 8
# The clock tree stage balances its trees on the routed arrivals of a first
# tree that it builds, routes and extracts (clock_corrections.tcl)
set clock_calibration 1
set cts_cluster_diameter 100
set cts_buffer_distance 200
# The tree builder balances each gate's subtree by delay chains at the
# root, which cost over 1 ns of insertion here. Without them the early
# leaves are padded after the tree is built.
set cts_extra_args {-no_insertion_delay}
# Each group of placement clusters gets a clk_core root buffer of its own,
# under which the tree builder makes the group's tree
set clock_cluster_groups {
  centre {ingress loss}
  west {repeater_west}
  east {repeater_east}
  registers {registers}
}
set clock_group_buffer sg13g2_buf_16
set balance_rounds 8
# Pad the top's registers of each clock up to the 97th percentile of their
# arrivals
set balance_quantiles {clk_core 0.97 clk_video 0.97}
set balance_step 0.12
set balance_buffer sg13g2_buf_4
set clock_mux_master sg13g2_mux2_2
set clock_mux_test_pin A1
set trunk_buffer sg13g2_buf_16
# Each partition's clk_core pin loads its tap with 0.36 pF, and a
# sg13g2_buf_8 gave it 0.27 ns of slew at slow in run revert
set tap_buffer sg13g2_buf_16
set trunk_spacing 1000.0
# The clk_core port drives one buffer beside its pin, which drives the core
# trunk, the top's tree root and the test line
set core_pin_buffer sg13g2_buf_16
set core_pin_buffer_offset 10.0
set core_trunk_offset 2.0
set video_trunk_y 30.24
# Trunk taps are padded to the latest within 0.06 ns, each delay cell
# chosen by the least gap in ns that it fills at the slow corner
set tap_pad_cells {0.6 sg13g2_dlygate4sd3_1 0.25 sg13g2_dlygate4sd1_1 0.06 sg13g2_buf_2}
set tap_delay_limit 16
# How far in ns below the latest partition register that the view gives
# the top's register mean of each clock is aimed. The worst flat core pair
# is a late partition register against an early top register, or one of
# the top's latest registers against the partitions' earliest. With every
# clk_core sink in no group moved into a group, the flat routed extraction
# at slow put the top's mean 0.05 ns later than the partitions' mean at an
# aim of 0.17 ns (run free), 0.15 ns earlier at 0.29 ns (scratch run
# aim29) and 0.22 ns earlier at 0.25 ns (run aim25). The stage's
# calibration builds and routes its first tree at the same aim, so the
# landing does not follow the aim step for step: the trunk taps came to
# 2.334 ns at 0.29 ns and 2.080 ns at 0.25 ns on the estimate. Of the
# three, 0.25 ns gave the lowest core skew and insertion. The video
# registers keep 0.125 ns.
set partition_aim {clk_core 0.25 clk_video 0.125}
# The register trees' roots are delayed until their mean is within this
# many ns of the aim, each delay cell chosen by the least gap in ns that it
# fills at the slow corner. With the leaves' 0.12 ns step the mean landed
# 0.077 ns over its aim in run trunk and 0.066 ns under it in the scratch
# run aim, which moved the worst flat pair by more than the skew's margin.
set align_step 0.06
set align_cells {0.6 sg13g2_dlygate4sd3_1 0.25 sg13g2_dlygate4sd1_1 0.12 sg13g2_buf_4 0.06 sg13g2_buf_2}
# The video multiplexer's test clock runs from the clk_core pin down the
# west margin and along the south margin
set test_clock_margin_x 20.0
set test_clock_y 26.46
# In shift mode the video registers take clk_core through the 4.8 mm test
# line and the video tree, so they may lag the core registers' mean by at
# most this many ns, against the 1.2 ns that port registers may stray from
# it at the 40 ns shift period
set shift_video_lag 0.5
# The test clock line puts the video registers this many ns behind the core
# registers' mean in shift mode. Routing delayed the core tree by about
# 0.4 ns more than the line in run rebuild, and the video data outputs,
# whose hold counts from the core mean, missed it by 0.111 ns. In run
# release, set to 0.3 ns behind here, sign-off read the video launch
# registers 0.72 ns ahead of the mean at the slow corner, and output hold
# on vid2_data missed by 0.275 ns with the 5% derate, so the line is set
# 0.6 ns later: about 0.1 ns ahead of the mean at sign-off, within the
# 1.2 ns port skew of shift mode either way.
set shift_video_delay 0.9
# Each output gate drives its 20 launch registers and forwarded clock delay
# through three levels of buffers along the fourth row of the south margin
set output_line_root_buffer sg13g2_buf_8
set output_line_buffer sg13g2_buf_4
set output_line_depth 3
set output_line_row 3
# Leaf clock buffers whose registers see more slew than this at the slow
# corner are upsized one step, for the 150 ps that sign-off allows at the
# typical corner
set clock_slew_target 0.2
set clock_upsizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
set clock_upsize_rounds 4
set root_delay_limit 12
set hold_margin 0.05
set antenna_iterations 5
set antenna_margin 30
# The partition's abstract has no antenna values, so every partition input
# pin and every top gate that a partition output drives gets a diode of its
# own within this reach. The rows over the partitions' north edges are full
# of dispatch repeaters and repair buffers, where a reach of 20 um left 142
# diodes out of it.
set antenna_diode_master sg13g2_antennanp
set antenna_diode_reach 150.0
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_end_iteration 64
set macro_masters [list $partition_master]
# The trunks run 6 mm and more, so clocks route on Metal5 and above, as
# they are estimated. On Metal3 and Metal4, with about four times Metal5's
# resistance and capacitance per um, the global router's clock wires made
# the partitions' taps spread by 0.33 ns after they were matched to 0.06 ns.
# The range binds the global router only where Metal5 has room: over the
# partitions' north edges it is full of signal wires, and in run revert
# two core trunk segments ran 340 and 600 um on Metal3.
set min_clock_routing_layer Metal5
set clock_wire_layer Metal5
# Scale Metal5's resistance and capacitance for the clock estimates by the
# fit to the routed extraction of run handoff. There the partitions' clock
# pins arrived at 1.963 to 2.476 ns at slow against 1.76 to 1.81 ns
# estimated from the layer's values, after the taps had been matched on the
# estimate; 1.5 to 1.7 times the layer's values met the extraction within
# 0.05 ns along the trunk.
set clock_wire_scale 1.6
# The core trunk along the north strip and the top's core trees route
# slower than that scale gives, and the video trunk in the south margin
# faster. On the routed extraction of run guard the core taps reached the
# partitions 0.29 ns apart after they had been matched within 0.03 ns on the
# estimate, and the top's core registers arrived 0.28 ns later than
# estimated, while the video registers arrived 0.29 ns earlier. At 1.9
# times the layer's values the estimate gives the taps 0.26 ns apart and
# the top's core register mean 3.29 ns behind the latest tap (3.31 ns
# routed), so the core trees are balanced at that scale. The video trees
# are balanced at 1.25: in a scratch trial from run guard's placement to
# route, the video taps reached the partitions 0.029 ns apart on the routed
# extraction, against 0.115 ns when balanced at 1.6.
set clock_wire_scales {clk_core 1.9 clk_video 1.25}
# Delay cells for the early leaves, each with the least gap in ns that it
# fills at the slow corner
set pad_cells {0.6 sg13g2_dlygate4sd3_1 0.25 sg13g2_dlygate4sd1_1 0.12 sg13g2_buf_4}
set clock_fanout_limit 8
# Signal nets over the kit's fanout limit after repair_design get buffers of
# their own for runs of loads along x
set signal_fanout_limit 8
set fanout_split_buffer sg13g2_buf_4
set cts_split_buffer sg13g2_buf_8
# Clock leaves, and the ingress gate's copies, keep their registers within
# a cluster's reach, because the global router puts a net that ends on a
# register clock pin on the signal layers, and a leaf of 1 mm on Metal3 took
# its registers' clock slew to 183 ps at the typical corner
set clock_leaf_reach 100.0
# Splitting every spread leaf to that reach after the tree fixed the slew,
# but the long wire moved one level up and setup lost 0.5 ns and the video
# skew 0.4 ns at global route. Only leaves wider than 500 um are split: in
# run release the 11 clock pins over 150 ps at the typical corner hung on
# leaves of 1.2 to 1.4 mm (the credit gate's tree and a configuration pipe),
# and 9 of the top's 25 leaves over 200 um are that wide.
set clock_leaf_split_reach 500.0
set clock_leaf_buffer sg13g2_buf_4
set eco_setup_margin 0.2
# Before its repairs, the eco stage delays the clock of port registers that
# arrive more than the limit ahead of their clock's register mean on the
# routed extraction at slow (the sign-off limit is 0.5 ns), to the aim
# behind the mean. In scratch run rootgate the register port's 44 capture
# registers arrived 0.552 ns ahead of the mean after routing, against about
# 0.1 ns on the tree stage's estimate.
set port_skew_clocks {clk_core}
set port_skew_limit 0.45
set port_skew_aim 0.2
set port_skew_skip {clk_* rst_* test_mode scan_en scan_in* scan_out* vid*}
# Repair setup on the routed top by sizing alone. With buffering, the first
# pass strung single-load buffers along the loss counter's compare path and
# lost 1.2 ns; sizing alone on the same database (scratch run top_eco) took
# setup from -1.273 to -1.145 ns and met hold. One pass bounds the stage's
# time, since each pass routes the top again (about 30 minutes).
set eco_setup_args {-skip_buffering}
set eco_passes 1
