# ==============================================================================
# place.tcl : laypnr settings for the placement stage
# ==============================================================================

# Repair buys speed up to 20% of area for each 1% of period. At the default
# price it stopped 18 ps short of the +70 ps placement margin; at this one it
# passed the margin for 0.1% of area.
set_opt_config -area_per_period 20
