# Final database and layout exchange files

source $::env(FLOW_SCRIPTS)/common.tcl
load_stage route propagated

# Write the DEF for the layout merge, and the netlist
file mkdir $stage_dir/final
write_def $stage_dir/final/$design.def
write_verilog -remove_cells [list sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_antennanp] \
  $stage_dir/final/$design.v
progress "wrote $design.def and $design.v"

# Extract parasitics with the flow's nominal rules for the hand-off views
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/final/$design.spef
progress "wrote $design.spef"

save_stage final
