# ==============================================================================
# route.tcl : laypnr settings for the routing stage
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock extraction on a trial route
# ------------------------------------------------------------------------------
# The quick route leaves a few violations, and the extraction lets any open
# pass, since only the clock nets' values are kept. The trial is taken back,
# wires and all, before the stage routes the signals again.
begin_trial
detailed_route -quick -verbose 0
extract_parasitics -ext_model_file $::tech(rcx_rules) -allow_connection_faults
write_spef -nets [get_nets $::clock_nets] $::clock_spef
end_trial -undo
