# ==============================================================================
# final.tcl : extraction, timing clean-up, fill and final database
# ==============================================================================

source flow/$::env(BLOCK)/setup.tcl
open_stage route
set report_dir $::block(build)/final
file mkdir $report_dir
set ::clock_tree_built 1
read_sdc $::block(sdc)
set_routing_layers -signal $::tech(signal_layers) -clock $::tech(clock_layers)

source flow/$::block(name)/eco.tcl

filler_placement $::tech(fill_cells)
global_connect
check_placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
report_threshold_mix
report_design_area
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -fields {fanout} -digits 1 > $report_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -fields {fanout} -digits 1 > $report_dir/hold_paths.rpt

save_stage final
write_verilog $report_dir/$::block(name).v
