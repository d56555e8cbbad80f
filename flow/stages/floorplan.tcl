# ==============================================================================
# floorplan.tcl : floorplan stage from the synthesized netlist
# ==============================================================================

source flow/$::env(BLOCK)/setup.tcl

read_block_views
read_verilog $::block(netlist)
link_design $::block(name)
read_block_constraints

source flow/$::block(name)/floorplan.tcl

tapcell -distance $::tech(tap_distance) \
  -tapcell_master $::tech(tap_cell) -endcap_master $::tech(tap_cell) \
  -halo_width_x [lindex $::tech(macro_row_halo) 0] -halo_width_y [lindex $::tech(macro_row_halo) 1]

source flow/$::block(name)/pdn.tcl
reserve_tracks
check_power_grid -net VDD
check_power_grid -net VSS
source flow/scan/swap.tcl

set_routing_layers -signal $::tech(signal_layers)
report_design_area
save_stage floorplan
