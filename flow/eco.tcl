# tpmi ECO on the routed layout

source flow/common.tcl
source flow/corners.tcl
read_corners {ss ff}
read_db $::env(BUILD_DIR)/7_route.odb
set ::clock_tree_built 1
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_CLK_ROUTING_LAYER)
set block [ord::get_db_block]

# Time the routed layout on the wires as sign-off extracts them, first with
# an ideal edge at the clock ports. The driving cell in the constraints
# slows core_clk at its port more than axi_clk, and paths from core_clk to
# axi_clk lose that time under a sharp edge. Driving cells stay once read,
# so the constraints without them come first.
read_constraints [constraints_without_drivers $::env(FUNC_SDC) $::env(BUILD_DIR)/7_eco_views.sdc]
set_propagated_clock [all_clocks]
set_macro_hold_margin
unset_case_analysis [get_ports scan_en]
read_spef $::env(BUILD_DIR)/7_route.spef
report_worst_slack -min

# Note each cell's master and place, to find what the repair touches
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair hold with delay cells, only where it misses, and keep 1 ps for the
# nets that are routed again, on top of the macros' margin. Then repair
# again with the ports' drivers, and setup where it misses.
global_route -start_incremental
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin 1 {*}$::env(HOLD_REPAIR_ARGS)
read_constraints $::env(FUNC_SDC)
set_macro_hold_margin
unset_case_analysis [get_ports scan_en]
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
repair_timing -hold -hold_margin 1 {*}$::env(HOLD_REPAIR_ARGS)
set_dont_use $::env(DONT_USE_CELLS)
if {[worst_slack max] < 0.0} {
  repair_timing -setup
}
report_worst_slack -max
report_worst_slack -min

# Legalize the new cells around the standing ones
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take the wires off every net whose pins changed, and route those again
set touched [dict create]
set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  if {[dict exists $before $name]} {
    incr changed
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $added cells added, $changed changed, [dict size $touched] nets to route again"
global_route -end_incremental
detailed_route -output_drc $::env(BUILD_DIR)/7_eco_drc.rpt -verbose 1
save_stage 7_eco
