# ==============================================================================
# synth.tcl : gatesyn synthesis of a block at the slow corner
# ==============================================================================
# gatesyn tools/synth.tcl TOP NETLIST REPORT_DIR THREADS SDC FILES..

lassign $argv top netlist report_dir threads sdc
set sources [lrange $argv 5 end]

source flow/tech/asap7.tcl

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# Cells first, since the first library sets the units; SRAM views last.
read_liberty $::tech(libs,ss)
read_liberty [list $::tech(lib_dir)/fakeram7_64x256.lib $::tech(lib_dir)/fakeregfile_64x64.lib]
read_lef [list $::tech(tech_lef) {*}$::tech(cell_lefs) \
  $::tech(lef_dir)/fakeram7_64x256.lef $::tech(lef_dir)/fakeregfile_64x64.lef]
set_dont_use $::tech(dont_use)
set_tie_cells -high $::tech(tie_high) -low $::tech(tie_low)

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
set_thread_count $threads

# Registers keep their names, polarity and count, so that the sign-off check
# against the RTL pairs every one of them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
if {[info exists ::env(NUM_BANKS)] && $::env(NUM_BANKS) ne ""} {
  read_rtl -top $top -parameter NUM_BANKS=$::env(NUM_BANKS) {*}$sources
} else {
  read_rtl -top $top {*}$sources
}
read_sdc -read_dir /opt/signoff $sdc

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
synthesize

report_results                 > $report_dir/results.rpt
report_cell_usage              > $report_dir/cell_usage.rpt
report_design_area             > $report_dir/area.rpt
report_checks -path_count 20   > $report_dir/checks.rpt
report_estimate -path_count 20 > $report_dir/estimate.rpt
write_register_record -stored    $report_dir/registers.tsv
write_netlist $netlist
