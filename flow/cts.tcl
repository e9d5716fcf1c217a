# tpmi clock tree

source flow/common.tcl
source flow/corners.tcl
read_corners {ss ff}
read_db $::env(BUILD_DIR)/4_place.odb
read_constraints $::env(FUNC_SDC)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_CLK_ROUTING_LAYER)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Price the tree's wires on M5, where its trunk runs
set_wire_rc -clock -layer $::env(MIN_CLK_ROUTING_LAYER)
estimate_parasitics -placement

# Take the macro clock pins off their gates. The tree builder would give
# them a macro tree of their own, clocked well apart from the registers.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![string match *clk [[$iterm getMTerm] getName]]} {
      continue
    }
    lappend macro_clocks $iterm [$iterm getNet]
    $iterm disconnect
  }
}
puts "cts: [expr {[llength $macro_clocks] / 2}] macro clock pins taken off the tree"

# Build both trees through the unit and bank gates. CTS_ARGS bounds the
# skew, which the builder would otherwise spend on setup.
run_hook PRE_CTS_TCL
clock_tree_synthesis {*}$::env(CTS_ARGS) -apply_ndr none
run_hook POST_CTS_TCL
report_cts -out_file $::env(BUILD_DIR)/5_cts_tree.txt

# Hang each macro clock pin on the register tree of its gate, through a
# buffer beside the pin. Of the tree nets under the gate nearest the pin,
# the buffer takes its input from the one that clocks the macro nearest the
# registers' mean arrival at SS.
proc is_register {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$master isBlock] || [string match SDF* [$master getName]]}]
}
proc tree_nets {net} {
  set found [list $net]
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set out [[$inst findITerm Y] getNet]
      lappend found $out
      lappend nets $out
    }
  }
  return $found
}
proc driver_distance {net x y} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] driver_x driver_y
      return [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    }
  }
  return 1e18
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set target [lindex [clock_tree_means core_clk ss] 0]
puts [format "cts: registers' mean arrival %.1f ps at SS" $target]
set macro_buffer [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set step [expr {round(1.0 * $dbu)}]
set top [expr {[[$block getCoreArea] yMax] - [$macro_buffer getHeight]}]
set index 0
foreach macro [lsort -unique [lmap {iterm gate_net} $macro_clocks { set iterm [$iterm getInst] }]] {
  set pins [lmap {iterm gate_net} $macro_clocks { if {[$iterm getInst] ne $macro} continue; set iterm }]
  set gate_net [lindex $macro_clocks [expr {[lsearch -exact $macro_clocks [lindex $pins 0]] + 1}]]
  set pin [[lindex $pins 0] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$index]
  set side [expr {[$macro getOrient] eq "MY" ? $step : -$step - [$macro_buffer getWidth]}]
  $buffer setLocation [expr {$pin_x + $side}] [expr {min($pin_y, $top)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  set probe [get_pins [$macro getName]/[[[lindex $pins 0] getMTerm] getName]]
  set candidates [lsort -real -index 0 [lmap candidate [tree_nets $gate_net] {
    list [driver_distance $candidate $pin_x $pin_y] $candidate
  }]]
  set best ""
  foreach entry [lrange $candidates 0 15] {
    set candidate [lindex $entry 1]
    [$buffer findITerm A] connect $candidate
    estimate_parasitics -placement
    set arrival [mid_arrival $probe ss]
    [$buffer findITerm A] disconnect
    if {$best eq "" || abs($arrival - $target) < abs([lindex $best 0] - $target)} {
      set best [list $arrival $candidate]
    }
  }
  lassign $best arrival parent
  [$buffer findITerm A] connect $parent
  puts [format "cts: %s hung on %s at %.1f ps" [$macro getName] [$parent getName] $arrival]
  incr index
}
global_connect
detailed_placement

# Route the trunk on M5 to M7 at double spacing. The trunk is every tree
# net that reaches no register or macro. The rule keeps the minimum width,
# because the width tables of M5 to M7 allow nothing between 1x and 5x, and
# the router writes a double-width rule back to minimum width without its
# spacing.
create_ndr -name clock_trunk -spacing {M5:M7 *2}
set trunk 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
  if {![llength $loads] || [llength [lmap load $loads { if {![is_register $load]} continue; set load }]]} {
    continue
  }
  assign_ndr -ndr clock_trunk -net [$net getName]
  incr trunk
}
puts "cts: $trunk trunk nets on the double rule"

# Time the tree, with the port budgets following it
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_macro_hold_margin
estimate_parasitics -placement
report_clock_tree {ss ff}

# Put a buffer at each port that meets logic directly, so that every port
# that switches has one, as sign-off asks
set ported 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set bare [lmap iterm [$net getITerms] {
    if {[regexp {^(BUF|HB|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} continue
    set iterm
  }]
  if {[llength $bare]} {
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_L -buffer_name port_buffer -net_name port_net
    incr ported
  }
}
puts "cts: $ported ports buffered"

# Repair at SS and FF with scan_en free, so that the shift paths get their
# hold repair too
unset_case_analysis [get_ports scan_en]
repair_design
repair_timing -setup

# Repair hold with the delay cells, and only where it misses. Padding ends
# that already meet hold doubles the buffers, and the cell count has no room.
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin 0 {*}$::env(HOLD_REPAIR_ARGS)
set_dont_use $::env(DONT_USE_CELLS)
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
set report $::env(BUILD_DIR)/5_cts_timing.txt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded >> $report
report_tns >> $report
report_tns -min >> $report
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_clock_tree {ss ff}
check_supplies
save_stage 5_cts
