# Small block constraints

create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name axi_clk -period 2000 [get_ports axi_clk]
set_case_analysis 0 [get_ports scan_en]
set_input_transition 20 [all_inputs]
set_load 4 [all_outputs]
