# ==============================================================================
# picture.tcl : pictures of the placed and final layouts
# ==============================================================================
# Run by openroad, which can draw; the router draws no pictures. PICTURE
# names the picture: place or final.

source flow/tech/asap7.tcl
set picture [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "place"}]
set stage_dir build/flow/casement_sre/$picture

read_lef $::tech(tech_lef)
foreach lef $::tech(cell_lefs) {
  read_lef $lef
}
read_lef $::tech(lef_dir)/fakeram7_64x256.lef
read_lef $::tech(lef_dir)/fakeregfile_64x64.lef
read_def $stage_dir/casement_sre.def

set options {}
set hidden {Tracks/Pref Tracks/Non\ Pref Blockages/Routing}

# ------------------------------------------------------------------------------
# Placement density
# ------------------------------------------------------------------------------
# Metal is hidden, since at 800 pixels it would cover the cells.
if {$picture eq "place"} {
  lappend hidden Layers/M1 Layers/M2 Layers/M3 Layers/M4 Layers/M5 Layers/M6 Layers/M7 Layers/M8 Layers/M9 \
    Layers/V1 Layers/V2 Layers/V3 Layers/V4 Layers/V5 Layers/V6 Layers/V7 Layers/V8
  lappend options -display_option [list "Heat Maps/Placement Density" true]
}

# ------------------------------------------------------------------------------
# Final layout
# ------------------------------------------------------------------------------
# Macros, the pins on their edges, the two upper signal layers (M5 across,
# M6 along the rows) and the M9 straps of the supply mesh. The lower layers
# and M7 would cover the macros at this size.
if {$picture eq "final"} {
  lappend hidden Layers/M1 Layers/M2 Layers/M3 Layers/M4 Layers/M7 Layers/M8 \
    Layers/V1 Layers/V2 Layers/V3 Layers/V4 Layers/V5 Layers/V6 Layers/V7 Layers/V8
}

foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image {*}$options -width 640 $stage_dir/layout.png
