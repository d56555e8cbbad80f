# ==============================================================================
# views.tcl : timing models and abstract of the final layout
# ==============================================================================
# Each session writes the timing model of its corner, and the SS session the
# LEF abstract as well.

source flow/$::env(BLOCK)/setup.tcl
set corner $::env(VIEW_CORNER)
set final_dir [expr {[info exists ::env(RELEASED)] ? $::env(RELEASED) : "$::block(build)/final"}]
set out_dir   $::block(build)/views
file mkdir $out_dir

# ------------------------------------------------------------------------------
# Layout and parasitics
# ------------------------------------------------------------------------------
# The kit's typical libraries are named as the slow ones, with TT for SS.
set libs [expr {$corner eq "tt" ? [string map {_SS_ _TT_} $::tech(libs,ss)] : $::tech(libs,$corner)}]

read_lef $::tech(tech_lef)
foreach lef $::tech(cell_lefs) {
  read_lef $lef
}
foreach macro $::block(macros) {
  read_lef $::tech(lef_dir)/$macro.lef
}
foreach lib $libs {
  read_liberty $lib
}
foreach macro $::block(macros) {
  read_liberty $::tech(lib_dir)/$macro.lib
}
read_db $final_dir/$::block(name).odb

# The final stage's extraction is read, so that the models rest on the same
# parasitics as the final reports. The kit has one set of wire rules, so it
# serves each corner.
read_spef $final_dir/$::block(name).spef

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------
# The constraints leave out the driving cell, which would otherwise be counted
# into every arc of the model.
set ::clock_tree_built 1
read_sdc $out_dir/func.sdc
write_timing_model -library_name $::block(name)_$corner -cell_name $::block(name) \
  $out_dir/$::block(name)_$corner.lib

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------
# The reservation blockages on M7 are taken out, since the top routes its
# buses on those tracks. The block's own M7 wires are written as they are,
# because any growth of the shapes closes the reserved track between two of
# them (0.096 um apart). The layers below M7 are closed over the core instead,
# which keeps the abstract small. Nothing here is saved to the database.
if {$corner eq "ss"} {
  set design   [ord::get_db_block]
  set kit      [ord::get_db_tech]
  set reserved [$kit findLayer $::tech(reserved_layer)]
  set removed  0
  foreach blockage [$design getObstructions] {
    if {[[$blockage getBBox] getTechLayer] eq $reserved} {
      odb::dbObstruction_destroy $blockage
      incr removed
    }
  }
  puts "Abstract: $removed reservation blockages taken out"

  set core [$design getCoreArea]
  foreach layer [$kit getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] >= [$reserved getRoutingLevel]} continue
    odb::dbObstruction_create $design $layer [$core xMin] [$core yMin] [$core xMax] [$core yMax]
  }

  write_abstract_lef -bloat_factor 0 $out_dir/$::block(name).lef
}
