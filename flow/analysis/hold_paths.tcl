# ==============================================================================
# hold_paths.tcl : nearest hold paths of one mode, as JSON
# ==============================================================================
# HOLD_STAGE names the database, HOLD_MODE the constraints and HOLD_SPEF its
# extraction. The worst path to each of the HOLD_COUNT nearest ends at FF is
# written to HOLD_OUT.

source flow/$::env(BLOCK)/setup.tcl
set ::block(sdc) constraints/$::env(HOLD_MODE).sdc
open_stage $::env(HOLD_STAGE)
set ::clock_tree_built 1
read_sdc $::block(sdc)
read_spef $::env(HOLD_SPEF)

report_checks -path_delay min -corner ff -format json -group_path_count $::env(HOLD_COUNT) \
  -endpoint_path_count 1 -unique_paths_to_endpoint > $::env(HOLD_OUT)
