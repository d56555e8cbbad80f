# ==============================================================================
# route.tcl : global and detailed routing stage
# ==============================================================================

source flow/$::env(BLOCK)/setup.tcl
open_stage cts
set report_dir $::block(build)/route
set ::clock_tree_built 1
read_sdc $::block(sdc)

# ------------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------------
set_routing_layers -signal $::tech(signal_layers) -clock $::tech(clock_layers)

# M2 and M3 carry the cell pins, and the supply stacks take room on M4 to
# M7, so their capacity is cut before the router counts tracks.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.2

global_route -congestion_report_file $report_dir/congestion.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::tech(setup_margin,grt)
repair_timing -hold -hold_margin $::tech(hold_margin)
detailed_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $report_dir/congestion_repaired.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -fields {fanout} -digits 1 > $report_dir/setup_paths_grt.rpt

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------
detailed_route -output_drc $report_dir/drc.rpt -verbose 1

save_stage route
