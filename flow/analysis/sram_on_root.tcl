# ==============================================================================
# sram_on_root.tcl : SRAM clock report with one SRAM on the root
# ==============================================================================
# Hangs the clock buffer of one SRAM on the clock port's net of the tree
# stage's database and writes the SRAM clock report of that layout, for the
# check's bad input. Nothing is saved.

source flow/$::env(BLOCK)/setup.tcl
open_stage cts
set ::clock_tree_built 1
read_sdc $::block(sdc)
set_propagated_clock [all_clocks]
source flow/$::block(name)/sram_clocks.tcl

set macro [[ord::get_db_block] findInst $::env(SRAM_ON_ROOT)]
set buffer ""
foreach iterm [[[$macro findITerm clk] getNet] getITerms] {
  if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
}
set input [$buffer findITerm A]
$input disconnect
$input connect [[ord::get_db_block] findNet clk_core]
puts "[$buffer getName] of [$macro getName] now on clk_core"

estimate_parasitics -placement
report_sram_clocks $::env(SRAM_REPORT)
