# ==============================================================================
# final.tcl : fill, final database and sign-off reports
# ==============================================================================

source flow/$::env(BLOCK)/setup.tcl
open_stage eco
set report_dir $::block(build)/final
file mkdir $report_dir
set ::clock_tree_built 1
read_sdc $::block(sdc)
set_routing_layers -signal $::tech(signal_layers) -clock $::tech(clock_layers)

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
filler_placement $::tech(fill_cells)
global_connect
check_placement

# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage final
write_verilog $report_dir/$::block(name).v

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------
extract_parasitics -ext_model_file $::tech(rcx_rules)
write_spef $report_dir/$::block(name).spef
read_spef $report_dir/$::block(name).spef

report_threshold_mix
report_design_area
report_clock_skew -digits 1
source flow/$::block(name)/sram_clocks.tcl
report_sram_clocks $report_dir/sram_clocks.tsv
report_stage_timing final
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -fields {fanout} -digits 1 > $report_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -fields {fanout} -digits 1 > $report_dir/hold_paths.rpt
