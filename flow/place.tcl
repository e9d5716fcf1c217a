# tpmi placement

source flow/common.tcl
if {[info exists ::env(PLACE_START)] && $::env(PLACE_START) ne ""} {
  read_stage $::env(PLACE_START)
} else {
  read_stage 3_scan
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Place with timing. Keep the repair inside the placer off scan_en, whose
# tree is built by location once the flops have their places.
set_dont_use $::env(DONT_USE_CELLS)
set_dont_touch [get_nets scan_en]
global_placement -timing_driven -density $::env(PLACE_DENSITY)
unset_dont_touch [get_nets scan_en]
run_hook POST_GLOBAL_PLACE_TCL

# Stitch the chains by location
source flow/scan_stitch.tcl
run_hook POST_STITCH_TCL

# Put a buffer at each signal port. An input then shows a neighbour one
# small pin beside the edge, and an output net carries nothing inside the
# block, so the load outside never slows an internal path.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# Give each signal port a buffer within 10 um of its pin. Synthesis and the
# placer leave some ports on a buffer near their loads instead, which shows
# a neighbour a long wire. Keep the buffers and their nets to the pins out of
# later repair, which would otherwise rebuffer them far from the pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set reach [expr {10 * $dbu}]
set clock_ports [concat {*}[lmap clock [all_clocks] { lmap pin [get_property $clock sources] { get_full_name $pin } }]]
set kept 0
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] != 1} {
    continue
  }
  if {[$bterm getName] in $clock_ports || ![llength [$net getITerms]]} {
    continue
  }
  if {[llength [lmap iterm [$net getITerms] { if {![string match TIE* [[[$iterm getInst] getMaster] getName]]} continue; set iterm }]]} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set iterms [$net getITerms]
  set near 0
  if {[llength $iterms] == 1} {
    set inst [[lindex $iterms 0] getInst]
    lassign [$inst getLocation] cell_x cell_y
    set near [expr {[string match BUF* [[$inst getMaster] getName]] && abs($cell_x - $x) + abs($cell_y - $y) <= $reach}]
  }
  if {!$near} {
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - 2 * $dbu) / double($dbu)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - 2 * $dbu) / double($dbu)}]
    set buffer [insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_L -location [list $x $y] \
      -buffer_name port_buffer -net_name port_net]
    set inst [$block findInst [get_full_name $buffer]]
    incr added
  }
  $inst setDoNotTouch 1
  [$bterm getNet] setDoNotTouch 1
  incr kept
}
puts "place: $kept port buffers kept from repair, $added of them added beside their pins"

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
