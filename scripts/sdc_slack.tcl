# ==============================================================================
# sdc_slack.tcl : worst slack of the final netlist under an SDC
# ==============================================================================
# SLACK_LAYOUT marks the clock tree as built, as the layout flow does, which
# the project's SDC needs and a hand-off SDC does not.

source flow/$::env(BLOCK)/setup.tcl
set corner $::env(SLACK_CORNER)
set final_dir [expr {[info exists ::env(RELEASED)] ? $::env(RELEASED) : "$::block(build)/final"}]

set libs [expr {$corner eq "tt" ? [string map {_SS_ _TT_} $::tech(libs,ss)] : $::tech(libs,$corner)}]
foreach lib $libs {
  read_liberty $lib
}
foreach macro $::block(macros) {
  read_liberty $::tech(lib_dir)/$macro.lib
}
read_verilog $final_dir/$::block(name).v
link_design $::block(name)
read_spef $final_dir/$::block(name).spef

if {[info exists ::env(SLACK_LAYOUT)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(SLACK_SDC)
if {[info exists ::env(SLACK_WRITE)]} {
  write_sdc -no_timestamp -digits 3 $::env(SLACK_WRITE)
}

puts [format "setup_wns_ps %.3f" [worst_slack -max]]
puts [format "hold_wns_ps %.3f" [worst_slack -min]]
