# tpmi placement

source flow/common.tcl
read_stage 3_scan
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Place with timing. Keep the repair inside the placer off scan_en, whose
# tree is built by location once the flops have their places.
set_dont_use $::env(DONT_USE_CELLS)
set_dont_touch [get_nets scan_en]
global_placement -timing_driven -density $::env(PLACE_DENSITY)
unset_dont_touch [get_nets scan_en]

# Stitch the chains by location
source flow/scan_stitch.tcl

# Buffer the wide nets that synthesis leaves to layout, then legalize
estimate_parasitics -placement
repair_design
global_connect
detailed_placement
check_placement -verbose

# Open the pin-side bands of the macros to the hold buffers of later stages
foreach blockage [[ord::get_db_block] getBlockages] {
  $blockage setSoft
}
check_macros
check_supplies
check_constraints

# Report placed timing at the slow corner
estimate_parasitics -placement
set report $::env(BUILD_DIR)/4_place_timing.txt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 5 -sort_by_slack >> $report
report_tns >> $report
report_wns >> $report
report_worst_slack -max
report_worst_slack -min
report_tns

# Estimate the static drop, fed at the M9 straps. The platform gives M8 and
# M9 no resistance, which stops the analysis: take the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
set_pdnsim_net_voltage -net VDD -voltage 0.63
set_pdnsim_net_voltage -net VSS -voltage 0.0
analyze_power_grid -net VDD -source_type STRAPS
analyze_power_grid -net VSS -source_type STRAPS

# Count the placed cells, taps aside
set cells 0
set taps 0
set area 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
    continue
  }
  if {[$master isBlock]} {
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "place: %d cells, %.0f um2, and %d taps" $cells $area $taps]
save_stage 4_place
