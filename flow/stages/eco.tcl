# ==============================================================================
# eco.tcl : repair of the last timing misses on the routed database
# ==============================================================================
# Runs once for each mode, func on the routed database and then shift on
# the result, since a session holds the constraints of one mode.

source flow/$::env(BLOCK)/setup.tcl
set mode $::env(ECO_MODE)
set ::block(sdc) constraints/$mode.sdc
set report_dir $::block(build)/eco
file mkdir $report_dir
open_stage [expr {$mode eq "func" ? "route" : "eco"}]
set ::clock_tree_built 1
read_sdc $::block(sdc)
set_routing_layers -signal $::tech(signal_layers) -clock $::tech(clock_layers)

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------
# Extraction drops the router's patches from the session, so the database is
# written only after the ECO's own detailed routing, or copied unchanged.
# The timer sees the extracted wires once they are read back as SPEF.
extract_parasitics -ext_model_file $::tech(rcx_rules)
write_spef $report_dir/$mode.spef
read_spef $report_dir/$mode.spef
report_stage_timing extract_$mode
if {$mode eq "func"} {
  report_net_capacitance $report_dir/extracted_capacitance.tsv
  report_endpoint_slack $report_dir/extracted_setup_slack.tsv
  report_worst_paths $report_dir/extracted_setup_paths.tsv 1000
}

set misses 0
foreach corner {ss ff} {
  if {[sta::worst_slack -max -corner $corner] < 0 || [sta::worst_slack -min -corner $corner] < $::tech(hold_margin,final)} {
    incr misses
  }
}
if {[llength [unbuffered_ports]]} {
  incr misses
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
if {$misses} {
  report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/hold_paths_$mode.rpt
  source flow/$::block(name)/eco.tcl
  save_stage eco

  extract_parasitics -ext_model_file $::tech(rcx_rules)
  write_spef $report_dir/${mode}_eco.spef
  read_spef $report_dir/${mode}_eco.spef
  report_stage_timing eco_$mode
} elseif {$mode eq "func"} {
  puts "ECO: $mode met at SS and FF, the routed database is kept"
  # The copy keeps the routed database's date, which make would take for an
  # ECO older than its inputs, so it is dated now.
  foreach suffix {odb def} {
    set copy $report_dir/$::block(name).$suffix
    file copy -force $::block(build)/route/$::block(name).$suffix $copy
    file mtime $copy [clock seconds]
  }
} else {
  puts "ECO: $mode met at SS and FF"
}
