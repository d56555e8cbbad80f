# ==============================================================================
# route.tcl : global and detailed routing stage
# ==============================================================================

source flow/$::env(BLOCK)/setup.tcl
open_stage cts
set report_dir $::block(build)/route
file mkdir $report_dir
set ::clock_tree_built 1
read_sdc $::block(sdc)

set_routing_layers -signal $::tech(signal_layers) -clock $::tech(clock_layers)

dict for {layer adjustment} $::tech(grt_adjustment) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ------------------------------------------------------------------------------
# Clock parasitics
# ------------------------------------------------------------------------------
# The wire table is fitted to signal nets and prices the clock trunks, which
# run at double spacing, about 17% heavy. The stage therefore times the clock
# nets on their extraction from a trial detailed route, which the hook takes
# back. Clock wires routed and extracted ahead of the signals came out about
# 40% light, since their neighbours were still missing.
set clock_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getSigType] eq "CLOCK"} { lappend clock_nets [$net getName] }
}
set clock_spef $report_dir/clock.spef
global_route -congestion_iterations 200
tool_hook route

# ------------------------------------------------------------------------------
# Global routing and repair
# ------------------------------------------------------------------------------
# The router writes a congestion report only when some edge is over, so a
# report left by an earlier run is removed first and an empty one stands
# for none.
set congestion_reports [list $report_dir/congestion.rpt $report_dir/congestion_repaired.rpt]
file delete {*}$congestion_reports

# The router keeps rerouting while overflow remains, instead of ending once
# two rounds gain little.
global_route -congestion_iterations 200 -congestion_report_file $report_dir/congestion.rpt

# A full estimate overwrites the clock nets, and repair updates only the nets
# that it changes. The incremental route is open while the repairs and the
# legalization run, so that the nets of every cell that they add or move are
# routed again to its new pins before the stage is timed.
estimate_parasitics -global_routing
read_spef $clock_spef
report_worst_slack -max -digits 1
global_route -start_incremental
source flow/$::block(name)/port_drivers.tcl
repair_timing -setup -setup_margin $::tech(setup_margin,grt)
repair_timing -hold -hold_margin $::tech(hold_margin) -setup_margin $::tech(setup_margin,grt)
repair_held_nets
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repaired.rpt
foreach report $congestion_reports {
  if {![file exists $report]} { close [open $report w] }
}

# ASAP7's technology LEF has no antenna rules, so this finds nothing today;
# it stays for a kit that has them.
repair_antennas
check_antennas

# ------------------------------------------------------------------------------
# Global-route reports
# ------------------------------------------------------------------------------
# The estimate is kept as SPEF, so that later analyses time exactly what
# this stage timed.
estimate_parasitics -global_routing -spef_file $report_dir/grt.spef
read_spef $clock_spef
report_stage_timing grt
report_checks -path_delay max -group_path_count 20 -fields {fanout} -digits 1 > $report_dir/setup_paths_grt.rpt
report_checks -path_delay min -group_path_count 20 -fields {fanout} -digits 1 > $report_dir/hold_paths_grt.rpt
report_net_capacitance $report_dir/grt_capacitance.tsv
report_endpoint_slack $report_dir/grt_setup_slack.tsv
save_stage grt

# Detailed routing runs only on a design that nearly meets setup.
if {[sta::worst_slack -max] < -$::block(route_setup_allowance)} {
  error "setup misses by more than $::block(route_setup_allowance) ps after global routing"
}

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------
detailed_route -output_drc $report_dir/drc.rpt -verbose 1
check_antennas

save_stage route
