# ==============================================================================
# setup.tcl : views, corners and settings of casement_sre
# ==============================================================================

source flow/tech/asap7.tcl

# ------------------------------------------------------------------------------
# Block
# ------------------------------------------------------------------------------
set ::block(name)    casement_sre
set ::block(build)   build/flow/casement_sre
set ::block(netlist) $::block(build)/synth/casement_sre.v
set ::block(sdc)     constraints/func.sdc
set ::block(macros)  {fakeram7_64x256 fakeregfile_64x64}

# The same thread count in every run keeps results repeatable.
set ::block(threads) 8

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
proc read_block_views {} {
  read_lef $::tech(tech_lef)
  foreach lef $::tech(cell_lefs) {
    read_lef $lef
  }
  foreach macro $::block(macros) {
    read_lef $::tech(lef_dir)/$macro.lef
  }

  define_corners ss ff
  foreach corner {ss ff} {
    foreach lib $::tech(libs,$corner) {
      read_liberty -corner $corner $lib
    }
    foreach macro $::block(macros) {
      read_liberty -corner $corner $::tech(lib_dir)/$macro.lib
    }
  }
}

proc read_block_constraints {} {
  read_sdc $::block(sdc)
  set_kit_rc
  set_dont_use $::tech(dont_use)
  set_thread_count $::block(threads)
}

# Runs the layout tool's own settings for a stage, which stand under tools/
# with the tool's other files.
proc tool_hook {stage} {
  set hook tools/hooks/$stage.tcl
  if {[file exists $hook]} {
    source $hook
  }
}

# Reads a saved stage of this block.
proc open_stage {stage} {
  read_block_views
  read_db $::block(build)/$stage/$::block(name).odb
  read_block_constraints
}

# Writes a stage's database and its DEF.
proc save_stage {stage} {
  set dir $::block(build)/$stage
  file mkdir $dir
  write_db  $dir/$::block(name).odb
  write_def $dir/$::block(name).def
}

# ------------------------------------------------------------------------------
# Stage settings
# ------------------------------------------------------------------------------
# Local density for global placement. The rows hold about a third of their
# area in cells, so the placer keeps related logic together at this density.
set ::block(place_density) 0.60
