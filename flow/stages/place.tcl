# ==============================================================================
# place.tcl : placement stage with scan stitching and timing repair
# ==============================================================================

source flow/$::env(BLOCK)/setup.tcl
open_stage floorplan
tool_hook place
set report_dir $::block(build)/place

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------
global_placement -timing_driven -density $::block(place_density)

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
# Made on the global placement, which they leave as it is, and ahead of the
# stitch, so that the spare flops join the chains. Legalization moves their
# neighbours by a few sites.
source flow/$::block(name)/spares.tcl

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
source flow/scan/stitch.tcl

# ------------------------------------------------------------------------------
# Electrical and timing repair
# ------------------------------------------------------------------------------
estimate_parasitics -placement
buffer_ports

# scan_en and scan_mode are held by case analysis in the functional mode, so
# their nets are buffered with the case lifted. This gives scan_en its own tree.
repair_design
repair_held_nets
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $::tech(setup_margin,place)
detailed_placement
check_placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
estimate_parasitics -placement
if {[report_threshold_mix] > $::tech(slvt_cap)} {
  error "SLVT share over the cap of $::tech(slvt_cap)"
}
report_design_area
report_stage_timing place
report_checks -path_delay max -group_path_count 20 -fields {fanout} -digits 1 > $report_dir/setup_paths.rpt
report_checks -path_delay max -format end -group_path_count 200 -digits 1 > $report_dir/setup_ends.rpt

save_stage place
