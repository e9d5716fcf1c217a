# Timing repair of the patched paths

source flow/common.tcl
source flow/functional_common.tcl
source flow/corners.tcl
read_corners {ss ff}
read_db $::env(BUILD_DIR)/9_patch.odb
set ::clock_tree_built 1
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_CLK_ROUTING_LAYER)
set block [ord::get_db_block]

# Time the patched layout on extracted wires, first with an ideal edge at
# the clock ports, as the release's repair after routing does
read_constraints [constraints_without_drivers $::env(FUNC_SDC) $::env(BUILD_DIR)/9_repair_views.sdc]
set_propagated_clock [all_clocks]
set_macro_hold_margin
unset_case_analysis [get_ports scan_en]
read_spef $::env(BUILD_DIR)/9_patch.spef
report_worst_slack -max
report_worst_slack -min

# Keep every standing cell and net. Only the patch's cells, the nets that
# it routed and the data inputs of the flops on the clock leaves that it
# loaded may be resized or buffered.
set file [open $::env(PATCH)]
set added [dict create]
foreach line [split [read $file] "\n"] {
  if {[string match "add\t*" $line]} {
    dict set added [string map {[ \\[ ] \\]} [lindex [split $line "\t"] 1]] 1
  }
}
close $file
set file [open $::env(BUILD_DIR)/9_patch_nets.txt]
set free [dict create]
foreach name [split [string trim [read $file]] "\n"] {
  dict set free $name 1
}
close $file
set leaves 0
dict for {name flag} $added {
  set inst [$block findInst $name]
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} {
    continue
  }
  incr leaves
  foreach iterm [[$clock getNet] getITerms] {
    foreach pin {D SI} {
      set input [[$iterm getInst] findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        dict set free [[$input getNet] getName] 1
      }
    }
  }
}
set kept_cells 0
foreach inst [$block getInsts] {
  if {![dict exists $added [$inst getName]]} {
    $inst setDoNotTouch 1
    incr kept_cells
  }
}
set kept_nets 0
foreach net [$block getNets] {
  if {![dict exists $free [$net getName]]} {
    $net setDoNotTouch 1
    incr kept_nets
  }
}
puts "repair: $kept_cells cells and $kept_nets nets kept, [dict size $added] cells and [dict size $free] nets free"

# Note each cell's master and place, to find what the repair touches
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair slew, capacitance and fanout on the patched nets, since the new
# loads hang on standing drivers. Then repair hold where it misses, with
# 1 ps for the nets that are routed again on top of the macros' margin,
# then with the ports' drivers, then setup where it misses.
global_route -start_incremental
repair_design
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin 1 {*}$::env(HOLD_REPAIR_ARGS)
read_constraints $::env(FUNC_SDC)
set_macro_hold_margin
unset_case_analysis [get_ports scan_en]
report_worst_slack -max
report_worst_slack -min
repair_timing -hold -hold_margin 1 {*}$::env(HOLD_REPAIR_ARGS)
set_dont_use $::env(DONT_USE_CELLS)
if {[worst_slack max] < 0.0} {
  repair_timing -setup
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min

# Legalize the new cells around the standing ones
legalize_around $before

# Route again every net whose pins changed
set touched [dict create]
set added_now 0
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
    incr added_now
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
set file [open $::env(BUILD_DIR)/9_repair_nets.txt w]
puts $file [join [dict keys $touched] "\n"]
close $file
puts "repair: $added_now cells added, $changed changed, [dict size $touched] nets to route again"
global_route -end_incremental
detailed_route -output_drc $::env(BUILD_DIR)/9_repair_drc.rpt -verbose 1
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
save_stage 9_repair
