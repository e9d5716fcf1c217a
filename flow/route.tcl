# tpmi routing

source flow/common.tcl
source flow/corners.tcl
read_clocked_stage 5_cts {ss ff}
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_CLK_ROUTING_LAYER)
unset_case_analysis [get_ports scan_en]

# Global route
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -congestion_report_file $::env(BUILD_DIR)/6_groute_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair setup on the global routes, then route the changed nets again.
# Hold is left to the ECO on extracted wires, because global routes put the
# tree about 50 ps later and 20 ps wider than extraction does, and hold
# repair on them buffers far too much.
global_route -start_incremental
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/6_groute_congestion.rpt

# Repair antennas. ASAP7 has no antenna rules and no diode, so this adds
# nothing today.
repair_antennas
set antennas [check_antennas -report_file $::env(BUILD_DIR)/6_groute_antenna.rpt]
puts "route: $antennas antenna violations on the global routes"

# Report the global routes
estimate_parasitics -global_routing
set report $::env(BUILD_DIR)/6_groute_timing.txt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded >> $report
report_tns >> $report
report_tns -min >> $report
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_clock_tree {ss ff}
save_stage 6_groute

# Stop at the global routes for a floorplan trial
if {[info exists ::env(ROUTE_GLOBAL_ONLY)] && $::env(ROUTE_GLOBAL_ONLY) ne ""} {
  exit
}

# Route in detail only on a global route that meets setup within 1% of the
# period, since the detailed router neither repairs timing nor gains it back.
set setup [worst_slack max]
if {$setup < -10.0} {
  error [format "route: setup misses by %.1f ps on the global routes; read 6_groute_timing.txt" [expr {-$setup}]]
}

# Detailed route
detailed_route -output_drc $::env(BUILD_DIR)/7_route_drc.rpt -verbose 1
save_stage 7_route
