# ==============================================================================
# change_logic.sdc : constraints of the change logic's own synthesis
# ==============================================================================
# Times in ps. The change logic is synthesized without the layout's wires
# and clock skew, and its cells are placed by their loads, not by timing.
# At the engine's period of 952 ps synthesis built the counter's carry as a
# chain of 20 gates, which missed setup by 213 ps in the layout, so the
# period here is shortened to 600 ps.

create_clock -name clk_core -period 600 [get_ports clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_timing_derate -late -cell_delay 1.05

# Inputs come from registers of the base, and the suppressed push still
# passes the SACK builder's queue control before its registers.
set_input_delay  150 -clock clk_core [delete_from_list [all_inputs] [get_ports {clk rst}]]
set_input_delay  250 -clock clk_core [get_ports rst]
set_output_delay 250 -clock clk_core [get_ports push_suppressed_n*]
set_output_delay 40  -clock clk_core [get_ports rdata_next_changed*]
