# tpmi functional mode

# Clocks
# A speed grade sets CORE_CLK_PERIOD (ps). axi_clk is given exactly twice that
# period, because a ratio the timer cannot match leaves the crossing paths
# with a common period of a fraction of a picosecond.
if {[info exists ::env(CORE_CLK_PERIOD)]} {
  set core_period $::env(CORE_CLK_PERIOD)
} else {
  set core_period 1000
}
set axi_period [expr {2 * $core_period}]
create_clock -name core_clk -period $core_period -waveform [list 0 [expr {$core_period / 2.0}]] [get_ports core_clk]
create_clock -name axi_clk -period $axi_period -waveform [list 0 [expr {$axi_period / 2.0}]] [get_ports axi_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Test mode
# Hold scan_en low, because the functional mode never shifts the chains.
set_case_analysis 0 [get_ports scan_en]

# Variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM and register file views are typical only, so they take 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# Port groups
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready axi_rst_n}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set west_inputs [get_ports {srs_in_* rpt_in_valid rpt_in_data*}]
set west_outputs [get_ports rpt_in_ready]
set east_inputs [get_ports rpt_out_ready]
set east_outputs [get_ports {srs_out_* rpt_out_valid rpt_out_data*}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [concat $axi_outputs [get_ports scan_out*]]
set_load 4 [concat $west_outputs $east_outputs]

source /opt/signoff/sdc.tcl

# core_clk ports
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 350 [concat $west_inputs $east_inputs $core_scan_inputs]
set_input_delay {*}$outside -min 0 [concat $west_inputs $east_inputs $core_scan_inputs]
set_output_delay {*}$outside -max 350 [concat $west_outputs $east_outputs $core_scan_outputs]
set_output_delay {*}$outside -min 0 [concat $west_outputs $east_outputs $core_scan_outputs]
set_input_delay {*}$outside -max 500 [get_ports core_rst_n]
set_input_delay {*}$outside -min 0 [get_ports core_rst_n]

# axi_clk ports
set outside [at_mean_arrival axi_clk]
set_input_delay {*}$outside -max 1100 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 1100 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs
set_input_delay {*}$outside -max 350 [get_ports {scan_in[7]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$outside -max 350 [get_ports {scan_out[7]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[7]}]
