# ==============================================================================
# repair_case.tcl : laypnr repair of nets held by case analysis
# ==============================================================================

# repair_design passes by the nets of scan_en and scan_mode, which case
# analysis holds in the functional mode, unless -case_ports asks for them.
repair_design -case_ports
