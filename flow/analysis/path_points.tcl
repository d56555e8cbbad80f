# ==============================================================================
# path_points.tcl : worst setup paths with every point, as JSON
# ==============================================================================
# PATH_PARASITICS names the wire model: grt for the global-route estimate on
# the global-route database, spef for extraction on the routed database.
# PATH_ENDS lists the endpoints, one a line, and PATH_OUT names the report.

source flow/$::env(BLOCK)/setup.tcl
set parasitics $::env(PATH_PARASITICS)

if {$parasitics eq "grt"} {
  open_stage grt
} else {
  open_stage route
}
set ::clock_tree_built 1
read_sdc $::block(sdc)
set_routing_layers -signal $::tech(signal_layers) -clock $::tech(clock_layers)

# The global-route estimate is the one that the route stage wrote, with its
# clock nets extracted, unless PATH_RC gives another wire table to estimate
# with. A new estimate from the
# saved guides differs from the stage's by up to 6 ps at an end.
if {$parasitics eq "grt" && ![info exists ::env(PATH_RC)]} {
  read_spef -corner ss $::block(build)/route/grt_ss.spef
  read_spef -corner ff $::block(build)/route/grt_ff.spef
  read_spef $::block(build)/route/clock.spef
} elseif {$parasitics eq "grt"} {
  source $::env(PATH_RC)
  if {[info exists ::env(PATH_SPEF_OUT)]} {
    estimate_parasitics -global_routing -spef_file $::env(PATH_SPEF_OUT)
  } else {
    estimate_parasitics -global_routing
  }
  if {[info exists ::env(PATH_CAP)]} { report_net_capacitance $::env(PATH_CAP) }
} else {
  read_spef $::env(PATH_SPEF)
}

set ends {}
set handle [open $::env(PATH_ENDS)]
foreach line [split [read $handle] "\n"] {
  if {$line eq ""} continue
  if {[string first / $line] >= 0} {
    lappend ends [get_pins $line]
  } else {
    lappend ends [get_ports $line]
  }
}
close $handle

report_checks -path_delay max -corner ss -format json -to $ends \
  -group_path_count [llength $ends] -endpoint_path_count 1 -unique_paths_to_endpoint \
  > $::env(PATH_OUT)
