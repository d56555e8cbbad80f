# ==============================================================================
# views.tcl : hand-off views of the final layout, one corner a session
# ==============================================================================

source flow/$::env(BLOCK)/setup.tcl
set corner $::env(VIEW_CORNER)
set out_dir $::block(build)/views
file mkdir $out_dir

read_lef $::tech(tech_lef)
foreach lef $::tech(cell_lefs) {
  read_lef $lef
}
foreach macro $::block(macros) {
  read_lef $::tech(lef_dir)/$macro.lef
}
foreach lib $::tech(libs,$corner) {
  read_liberty $lib
}
foreach macro $::block(macros) {
  read_liberty $::tech(lib_dir)/$macro.lib
}
read_db $::block(build)/final/$::block(name).odb

# Constraints without the driving cell, which the model would count into
# every arc
set ::clock_tree_built 1
read_sdc $out_dir/func.sdc
set_kit_rc
extract_parasitics -ext_model_file $::tech(rcx_rules)
write_spef $out_dir/$::block(name)_$corner.spef
read_spef  $out_dir/$::block(name)_$corner.spef

if {$corner eq "ss"} {
  write_verilog      $out_dir/$::block(name).v
  write_abstract_lef $out_dir/$::block(name).lef
  write_sdc          $out_dir/$::block(name).sdc
}
write_timing_model $out_dir/$::block(name)_$corner.lib
