# Clock arrival corrections of a routed first tree

source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/clock_common.tcl
load_stage route propagated
write_clock_corrections $stage_dir/reports/clock_corrections.txt {clk_core clk_video}
