# ==============================================================================
# views.tcl : hand-off views of the final layout
# ==============================================================================
# Netlist, abstract, parasitics, constraints and one timing model a corner.
# Each timing model is written in a session with that corner alone, since a
# model written beside another corner takes the slow clock-to-output.

source flow/$::env(BLOCK)/setup.tcl
set out_dir $::block(build)/views
file mkdir $out_dir

foreach corner {ss ff} {
  read_lef $::tech(tech_lef)
  foreach lef $::tech(cell_lefs) { read_lef $lef }
  foreach macro $::block(macros) { read_lef $::tech(lef_dir)/$macro.lef }
  foreach lib $::tech(libs,$corner) { read_liberty $lib }
  foreach macro $::block(macros) { read_liberty $::tech(lib_dir)/$macro.lib }
  read_db $::block(build)/final/$::block(name).odb
  set ::clock_tree_built 1
  read_sdc $::block(sdc)
  set_kit_rc
  extract_parasitics -ext_model_file $::tech(rcx_rules)

  if {$corner eq "ss"} {
    write_verilog  $out_dir/$::block(name).v
    write_abstract_lef $out_dir/$::block(name).lef
    write_spef     $out_dir/$::block(name).spef
    write_sdc      $out_dir/$::block(name).sdc
  }
  write_timing_model $out_dir/$::block(name)_$corner.lib
  ord::clear
}
