# ==============================================================================
# eco.tcl : timing clean-up of casement_sre on extracted parasitics
# ==============================================================================
# Repairs what extraction shows beyond the global-route estimate, then
# reroutes only the nets that the repair touched.

extract_parasitics -ext_model_file $::tech(rcx_rules)

global_route -start_incremental
repair_timing -setup -setup_margin $::tech(setup_margin,final)
repair_timing -hold -hold_margin $::tech(hold_margin)
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::block(build)/final/drc_eco.rpt

extract_parasitics -ext_model_file $::tech(rcx_rules)
