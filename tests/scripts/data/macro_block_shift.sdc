# Small macro block, shift mode

# Clock
create_clock -name core_clk -period 5000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
set_case_analysis 1 [get_ports scan_en]

# Ports
set_input_transition 20 [all_inputs]
set_load 4 [all_outputs]
set_input_delay -clock core_clk 200 [get_ports {in_a in_b}]
set_output_delay -clock core_clk 200 [get_ports out_y]
