# Scan chain stitch

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Trace a clock net back through the clock gates to its port
proc clock_port {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [clock_port [[$inst findITerm CLK] getNet]]
    }
  }
  return ""
}

# Mark a flop that samples an input port straight from its pin
proc samples_port {inst} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return 1
    }
  }
  return 0
}

# Order flops in columns, north up one column and south down the next
proc serpentine {flops column_width} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set column [expr {int($x / $column_width)}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $key $x $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 3 }]
}

# Sort the flops by clock
set domains [dict create core_clk {} axi_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $clock]} {
    error "scan: [$inst getName] is clocked from '$clock'"
  }
  dict lappend domains $clock $inst
}
set core_flops [dict get $domains core_clk]
set axi_flops [dict get $domains axi_clk]
puts "scan: [llength $core_flops] core_clk flops, [llength $axi_flops] axi_clk flops"

# Cut the core_clk flops into vertical strips of equal count, one a chain
set core_chains [expr {$::env(SCAN_CHAINS) - 1}]
set column_width [expr {6 * $dbu}]
set by_x [lmap entry [lsort -integer -index 0 [lmap inst $core_flops {
  list [lindex [$inst getLocation] 0] $inst
}]] { lindex $entry 1 }]
set chains {}
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set end [expr {($chain + 1) * [llength $by_x] / $core_chains}]
  lappend chains [serpentine [lrange $by_x $start [expr {$end - 1}]] $column_width]
  set start $end
}
lappend chains [serpentine $axi_flops $column_width]

# Keep the flops of each clock-gate branch together in their chain, in the
# order of the branch's first flop, because shift hops between branches
# carry the skew between their trees into hold
if {[info exists ::env(SCAN_BRANCH_ORDER)] && $::env(SCAN_BRANCH_ORDER) ne "" && $::env(SCAN_BRANCH_ORDER)} {
  set hops 0
  set index 0
  foreach flops $chains {
    set branches [dict create]
    foreach inst $flops {
      dict lappend branches [[[$inst findITerm CLK] getNet] getName] $inst
    }
    lset chains $index [concat {*}[dict values $branches]]
    incr hops [expr {[dict size $branches] - 1}]
    incr index
  }
  puts "scan: flops kept by clock-gate branch, $hops hops between branches"
}

# End no chain on a flop that samples a port, since that is a synchronizing
# stage for the sign-off crossing check.
set index 0
foreach flops $chains {
  set last [expr {[llength $flops] - 1}]
  while {$last >= 0 && [samples_port [lindex $flops $last]]} {
    incr last -1
  }
  if {$last < 0} {
    error "scan: chain $index has only flops that sample ports"
  }
  set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]
  lset chains $index $flops
  incr index
}

# Stitch each chain from its scan_in port to its scan_out port
set lengths {}
set index 0
foreach flops $chains {
  set port [$block findBTerm "scan_in\[$index\]"]
  set previous [$port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $port connect $previous
  }
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
  }
  # Gate the chain's end with scan_en, so that scan_out is 0 in functional
  # mode as in the RTL; the last flop of a chain may hold data with no reset.
  set port [$block findBTerm "scan_out\[$index\]"]
  set tied [$port getNet]
  $port disconnect
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_L] "scan_out_gate_$index"]
  set last [lindex $flops end]
  $gate setLocation [[$last getBBox] xMin] [[$last getBBox] yMin]
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect [[$block findBTerm scan_en] getNet]
  set gated [odb::dbNet_create $block "scan_out_gated\[$index\]"]
  [$gate findITerm Y] connect $gated
  $port connect $gated
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
    set tie [[lindex [$tied getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tied
  }
  lappend lengths [llength $flops]
  incr index
}
set core_lengths [lrange $lengths 0 end-1]
set shortest [tcl::mathfunc::min {*}$core_lengths]
set longest [tcl::mathfunc::max {*}$core_lengths]
puts "scan: chain lengths $lengths"
if {$longest > 1.05 * $shortest} {
  error "scan: core_clk chains differ by more than 5%"
}

# Write the chains beside the stage
set report [open $::env(BUILD_DIR)/scan_chains.txt w]
set index 0
foreach flops $chains {
  set clock [expr {$index < $core_chains ? "core_clk" : "axi_clk"}]
  puts $report "$index $clock [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]"
  incr index
}
close $report

# Buffer scan_en by location: leaves of at most 32 loads, then levels of
# buffers over ever larger squares until the port drives at most 16.
proc buffer_level {net cell square limit prefix} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set groups [dict create]
  foreach pin [get_pins -of_objects [get_nets $net]] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    set key "[expr {int($x / ($square * $dbu))}] [expr {int($y / ($square * $dbu))}]"
    dict lappend groups $key [list $x $y $pin]
  }
  set count 0
  dict for {key members} $groups {
    set members [lsort -integer -index 1 [lsort -integer -index 0 $members]]
    for {set first 0} {$first < [llength $members]} {incr first $limit} {
      set chunk [lrange $members $first [expr {$first + $limit - 1}]]
      if {[llength $chunk] < 2} {
        continue
      }
      set x [expr {[tcl::mathop::+ {*}[lmap member $chunk { lindex $member 0 }]] / double([llength $chunk]) / $dbu}]
      set y [expr {[tcl::mathop::+ {*}[lmap member $chunk { lindex $member 1 }]] / double([llength $chunk]) / $dbu}]
      insert_buffer -buffer_cell $cell -net $net -load_pins [lmap member $chunk { lindex $member 2 }] \
        -location [list $x $y] -buffer_name ${prefix}_$count -net_name ${prefix}_$count
      incr count
    }
  }
  return $count
}
set square 8
set level 0
set limit 32
set buffers [buffer_level scan_en BUFx4f_ASAP7_75t_L $square $limit scan_en_l$level]
puts "scan: scan_en level $level of $buffers buffers"
while {[llength [get_pins -of_objects [get_nets scan_en]]] > 16} {
  incr level
  set square [expr {$square * 4}]
  set limit 16
  set buffers [buffer_level scan_en BUFx8_ASAP7_75t_L $square $limit scan_en_l$level]
  puts "scan: scan_en level $level of $buffers buffers"
}
