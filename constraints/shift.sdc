# ==============================================================================
# shift.sdc : scan-shift constraints of casement_sre
# ==============================================================================
# Times in ps, capacitances in fF.

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_cfg  -period 10000 [get_ports clk_cfg]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Shift through the muxed-D scan flops, with the clock gates open and the
# synchronized resets taken straight from their ports.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# The tester holds both resets inactive while it shifts. A scan flop then
# takes SI, so a reset reaches no register, and the only timed reset paths
# would end on the unselected D inputs of the synchronizers' first stages.
set_case_analysis 1 [get_ports rst_core_n]
set_case_analysis 1 [get_ports rst_cfg_n]

# ------------------------------------------------------------------------------
# Variation
# ------------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM views are typical only, so their delays get twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]

# ------------------------------------------------------------------------------
# Boundary
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set cfg_edge  [at_mean_arrival clk_cfg]

# ------------------------------------------------------------------------------
# clk_core: data ports, resets and chains 0 to 14
# ------------------------------------------------------------------------------
set core_chains [list 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14]
set core_in [get_ports [list rst_core_n scan_en scan_mode \
  arr_valid arr_data[*] plc_valid plc_data[*] fls_valid fls_data[*] sack_ready rsp_ready \
  {*}[lmap k $core_chains {string cat scan_in\[$k\]}]]]
set core_out [get_ports [list arr_ready plc_ready fls_ready \
  sack_valid sack_data[*] rsp_valid rsp_data[*] \
  {*}[lmap k $core_chains {string cat scan_out\[$k\]}]]]

set_input_delay  {*}$core_edge -max 5000 $core_in
set_input_delay  {*}$core_edge -min 0    $core_in
set_output_delay {*}$core_edge -max 5000 $core_out
set_output_delay {*}$core_edge -min 0    $core_out

# ------------------------------------------------------------------------------
# clk_cfg: register port, reset and chain 15
# ------------------------------------------------------------------------------
set cfg_in  [get_ports {rst_cfg_n cfg_req cfg_we cfg_addr[*] cfg_wdata[*] scan_in[15]}]
set cfg_out [get_ports {cfg_ack cfg_rdata[*] scan_out[15]}]

set_input_delay  {*}$cfg_edge -max 5000 $cfg_in
set_input_delay  {*}$cfg_edge -min 0    $cfg_in
set_output_delay {*}$cfg_edge -max 5000 $cfg_out
set_output_delay {*}$cfg_edge -min 0    $cfg_out

# ------------------------------------------------------------------------------
# Crossings between clk_core and clk_cfg
# ------------------------------------------------------------------------------
# Chain 15 holds the clk_cfg registers alone, so no shift path crosses. The
# functional paths between the domains stay asynchronous, bounded to one shift
# period, with no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_cfg]  -to [get_clocks clk_core]
set_false_path -hold                      -from [get_clocks clk_cfg]  -to [get_clocks clk_core]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_false_path -hold                      -from [get_clocks clk_core] -to [get_clocks clk_cfg]
