# ==============================================================================
# metal.tcl : SATURATE change of release 2.1 in metal only
# ==============================================================================
# Taps of the release 2.0 netlist that the patch reuses. The net names are
# those of that netlist, so the patch script checks each tap's driver before
# it uses the tap, and the equivalence checks prove the result.

# ------------------------------------------------------------------------------
# CTRL register
# ------------------------------------------------------------------------------
# Hold term of the CTRL bits: 1 when no CTRL write and no core reset. The
# bits' D logic is (~hold & ~reset & wdata) | (hold & q), and bit 2 copies it.
set metal_tap(ctrl_hold)      _049400_
set metal_tap(ctrl_load)      _049401_
# Core reset after its synchronizer and scan bypass, inverted, as the CTRL
# bits see it on a net local to the register block
set metal_tap(core_reset_n)   net6874
# Write data bit 2 from the crossing's register, inverted
set metal_tap(write_data_2_n) _000487_

# ------------------------------------------------------------------------------
# Read data
# ------------------------------------------------------------------------------
# Address decodes, each 0 at its own address: ID (0), PARAMS (1), CTRL (2)
set metal_tap(not_id)         _037747_
set metal_tap(not_params)     _037746_
set metal_tap(not_ctrl)       _049039_

# ID bit 0 becomes 0: the read mux term of bit 0 that holds both the ID and
# the PARAMS decode is replaced by the PARAMS decode alone.
set metal_tap(read_0_term)    {_106582_ D}

# ID bit 1 becomes 1, and bit 2 reads SATURATE at CTRL. Each is the
# inverted AND of its read mux, taken before the inverter that drives the
# read data register's mux.
set metal_tap(read_1_and)     _049062_
set metal_tap(read_1_load)    {_106590_ A1}
set metal_tap(read_2_and)     _049070_
set metal_tap(read_2_load)    {_106598_ A1}

# ------------------------------------------------------------------------------
# Spares and routing
# ------------------------------------------------------------------------------
# Spares are taken within this distance of the pins that they join, in um.
# The register block's 16 clusters and the grid's nearest ones lie inside it.
set metal_reach 25.0

# SATURATE's loads are driven from copies of its register, each on a spare
# flop beside this many loads. One spare flop driving every counter took
# 277 ps at SS (placement estimate), and buffers behind it still made
# SATURATE later than the increments that it stops.
set metal_saturate_loads 3

# A counter whose slack at SS (extracted base) is below this, in ps, takes
# bit 31 into its stop through a spare inverter of its own.
set metal_own_top 150.0

# New nets are routed on M2 to M4 only, which the short joins of the patch
# need, so that M5 to M9 keep their masks.
set ::block(metal_layers) M2-M4

# Edit list written by the patch script
set ::block(metal_edits) $::block(build)/metal/edits.tcl
