# ============================================================================
# flat.sdc : one 500 ps clock for the two-slice case
# ============================================================================
# Times in ps.

create_clock -name clk -period 500 [get_ports clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

set_input_delay  -clock clk 150 [get_ports {d_in unused_in}]
set_output_delay -clock clk 50 [get_ports {q_out q_side}]
