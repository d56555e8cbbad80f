# ==============================================================================
# cts.tcl : clock tree stage with setup and hold repair
# ==============================================================================

source flow/$::env(BLOCK)/setup.tcl
open_stage place
set report_dir $::block(build)/cts

estimate_parasitics -placement
source flow/$::block(name)/clock.tcl
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $::tech(setup_margin,cts)
repair_timing -hold -hold_margin $::tech(hold_margin)
detailed_placement
check_placement

estimate_parasitics -placement
report_threshold_mix
report_design_area
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -fields {fanout} -digits 1 > $report_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -fields {fanout} -digits 1 > $report_dir/hold_paths.rpt

save_stage cts
