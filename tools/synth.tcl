# Synthesis of tpmi

set out $::env(SYNTH_DIR)
puts "synth: reading the slow Liberty"
read_liberty {*}$::env(SLOW_LIB_FILES)
set_dont_use $::env(DONT_USE_CELLS)
set_thread_count $::env(SYNTH_THREADS)

# Keep every register under its RTL name and polarity, so that the layout and
# the equivalence proof pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Name the resets, and leave 5% of each path for what layout loses.
set_reset_inputs {core_rst_n axi_rst_n}
set_layout_estimate -figures {derate 0.05}

# Gate the banks that load under a valid.
set_clock_gating -cells $::env(CLOCK_GATE_CELL) -min_bits 16

puts "synth: reading the RTL"
read_rtl -top tpmi {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

puts "synth: building"
synthesize -stages $out/stages
report_results
write_netlist -flat $out/tpmi.v
write_hints $out/hints
write_register_record -flat $out/registers.tsv
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_design_area > $out/area.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
puts "synth: done"
