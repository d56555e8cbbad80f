# ==============================================================================
# cts.tcl : clock tree stage with setup and hold repair
# ==============================================================================

source flow/$::env(BLOCK)/setup.tcl
open_stage place
set report_dir $::block(build)/cts

estimate_parasitics -placement
source flow/$::block(name)/clock.tcl
source flow/scan/order.tcl
detailed_placement

# The chains now end where the tree put them, often far from their ports.
estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $::tech(setup_margin,cts)

# Hold repair may spend setup slack only down to the stage's margin.
repair_timing -hold -hold_margin $::tech(hold_margin) -setup_margin $::tech(setup_margin,cts)

# Setup repair rebuffers the scan_en tree, which case analysis leaves
# untimed, so its slew is repaired again.
repair_held_nets
detailed_placement
check_placement

estimate_parasitics -placement
report_threshold_mix
report_design_area
report_clock_skew -digits 1
report_sram_clocks $report_dir/sram_clocks.tsv
report_stage_timing cts
report_checks -path_delay max -group_path_count 20 -fields {fanout} -digits 1 > $report_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -fields {fanout} -digits 1 > $report_dir/hold_paths.rpt

save_stage cts
