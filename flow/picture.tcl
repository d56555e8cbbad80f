# ==============================================================================
# picture.tcl : picture of the placed layout
# ==============================================================================
# Run by openroad, which can draw; the router draws no pictures.

source flow/tech/asap7.tcl
set stage_dir build/flow/casement_sre/place

read_lef $::tech(tech_lef)
foreach lef $::tech(cell_lefs) {
  read_lef $lef
}
read_lef $::tech(lef_dir)/fakeram7_64x256.lef
read_lef $::tech(lef_dir)/fakeregfile_64x64.lef
read_def $stage_dir/casement_sre.def

# Placement density over the die, with the macros outlined. Metal, tracks
# and blockages are hidden, since at 800 pixels they would cover the cells.
set hidden {Layers/M1 Layers/M2 Layers/M3 Layers/M4 Layers/M5 Layers/M6 Layers/M7 Layers/M8 Layers/M9
            Layers/V1 Layers/V2 Layers/V3 Layers/V4 Layers/V5 Layers/V6 Layers/V7 Layers/V8
            Tracks/Pref Tracks/Non\ Pref Blockages/Routing}
set options [list -display_option [list "Heat Maps/Placement Density" true]]
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image {*}$options -width 800 $stage_dir/layout.png
