# Channel partition flow settings

# Libraries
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
# repair, at the target utilization. The cell area is the one measured after
# placement.
set die_width 1650.0
set core_margin 5.0
set target_utilization 0.52
set utilization_tolerance 0.04
set cell_area_estimate 455000.0
set remove_abc_buffers 1

# Macros
# Bands from south to north: video band, coverage row, lower banks (MX),
# bank channel, upper banks (R0), write band. Each band gets its minimum and
# an equal share of the height left over.
set video_band_min 150.0
set bank_channel_min 340.0
set write_band_min 80.0
set coverage_gap 10.0
set macro_halo_x 10.0
set macro_halo_y 20.0
set bank_orient {R0 R0 MX MX}
set coverage_orient R0
set min_macro_channel 40.0

# Pins
set pin_layer Metal4
set north_pins {clk_core rst_core_n rst_video_n test_mode scan_en scan_in* scan_out*
  disp_* credit_return* cfg_* stat_*}
set south_pins {clk_video pix_data*}
set pix_pin_pitch 80.0

# Units by band: write band, bank channel, or south of the lower banks
# (coverage row and video band). A bank row passes vertical wires only in the
# gap between its banks, about 280 routable tracks, so every unit that reads
# or writes the banks sits in the bank channel. The write band keeps the
# configuration and status logic beside its pins. Each unit is fenced into
# its band during global placement.
set unit_bands {
  channel_control write
  pgroup_aligner channel
  write_queue channel
  bank_scheduler channel
  raster_reader channel
  word_converter channel
  sram_line_bank channel
  coverage_store south
  sram_coverage south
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

# Placement
set place_density 0.60
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set tie_separation 5.0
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
