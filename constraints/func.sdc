# ==============================================================================
# func.sdc : functional-mode constraints of casement_sre
# ==============================================================================
# Times in ps, capacitances in fF.

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name clk_core -period 952  [get_ports clk_core]
create_clock -name clk_cfg  -period 5000 [get_ports clk_cfg]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Scan shift and test mode are tied off in functional use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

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
# clk_core: arrivals and placements
# ------------------------------------------------------------------------------
set arrival_in  [get_ports {arr_valid arr_data[*] plc_valid plc_data[*]}]
set arrival_out [get_ports {arr_ready plc_ready}]

set_input_delay  {*}$core_edge -max 430 $arrival_in
set_input_delay  {*}$core_edge -min 0   $arrival_in
set_output_delay {*}$core_edge -max 430 $arrival_out
set_output_delay {*}$core_edge -min 0   $arrival_out

# ------------------------------------------------------------------------------
# clk_core: flush completions
# ------------------------------------------------------------------------------
set flush_in  [get_ports {fls_valid fls_data[*]}]
set flush_out [get_ports {fls_ready}]

set_input_delay  {*}$core_edge -max 520 $flush_in
set_input_delay  {*}$core_edge -min 0   $flush_in
set_output_delay {*}$core_edge -max 520 $flush_out
set_output_delay {*}$core_edge -min 0   $flush_out

# ------------------------------------------------------------------------------
# clk_core: SACKs and responses
# ------------------------------------------------------------------------------
set scheduler_in  [get_ports {sack_ready rsp_ready}]
set scheduler_out [get_ports {sack_valid sack_data[*] rsp_valid rsp_data[*]}]

set_input_delay  {*}$core_edge -max 380 $scheduler_in
set_input_delay  {*}$core_edge -min 0   $scheduler_in
set_output_delay {*}$core_edge -max 380 $scheduler_out
set_output_delay {*}$core_edge -min 0   $scheduler_out

# ------------------------------------------------------------------------------
# clk_core: scan ports of chains 0 to 14
# ------------------------------------------------------------------------------
set core_chains   {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set core_scan_in  [get_ports [list scan_en scan_mode {*}[lmap k $core_chains {string cat scan_in\[$k\]}]]]
set core_scan_out [get_ports [lmap k $core_chains {string cat scan_out\[$k\]}]]

set_input_delay  {*}$core_edge -max 476 $core_scan_in
set_input_delay  {*}$core_edge -min 0   $core_scan_in
set_output_delay {*}$core_edge -max 476 $core_scan_out
set_output_delay {*}$core_edge -min 0   $core_scan_out

# ------------------------------------------------------------------------------
# clk_cfg: register port and scan chain 15
# ------------------------------------------------------------------------------
set cfg_in  [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*] scan_in[15]}]
set cfg_out [get_ports {cfg_ack cfg_rdata[*] scan_out[15]}]

set_input_delay  {*}$cfg_edge -max 2500 $cfg_in
set_input_delay  {*}$cfg_edge -min 0    $cfg_in
set_output_delay {*}$cfg_edge -max 2500 $cfg_out
set_output_delay {*}$cfg_edge -min 0    $cfg_out

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------
# Both resets are asynchronous and enter three-stage synchronizers. The wire
# to the first stage is bounded to one period of its clock, and the hold check
# is dropped because the synchronizer absorbs any arrival.
set_max_delay 952  -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold                     -from [get_ports rst_core_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports rst_cfg_n]
set_false_path -hold                     -from [get_ports rst_cfg_n]

# ------------------------------------------------------------------------------
# Crossings between clk_core and clk_cfg
# ------------------------------------------------------------------------------
# The clocks are asynchronous. The request and acknowledge levels pass
# two-stage synchronizers, and address, write data and read data are held by
# the handshake for at least two periods of the receiving clock. Every path
# between the domains is bounded to one clk_core period so that the held words
# settle before the synchronized level is seen, and hold is not checked.
set_max_delay 952 -ignore_clock_latency -from [get_clocks clk_cfg]  -to [get_clocks clk_core]
set_false_path -hold                    -from [get_clocks clk_cfg]  -to [get_clocks clk_core]
set_max_delay 952 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_false_path -hold                    -from [get_clocks clk_core] -to [get_clocks clk_cfg]
