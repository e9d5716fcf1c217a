# Functional patch of the routed release layout

source flow/common.tcl
source flow/functional_common.tcl
read_platform
read_db $::env(START_DIR)/8_final.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the fill out, and note every standing cell with its master and place
remove_fillers
set standing [dict create]
foreach inst [$block getInsts] {
  dict set standing [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
puts "patch: [dict size $standing] standing cells"

# Read the patch
set file [open $::env(PATCH)]
set lines [split [read $file] "\n"]
close $file
set adds {}
set pins {}
set rewires {}
set drops {}
foreach line $lines {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    add { lappend adds [lrange $fields 1 2] }
    pin { lappend pins [lrange $fields 1 3] }
    rewire { lappend rewires [lrange $fields 1 3] }
    drop { lappend drops [lindex $fields 1] }
    default { error "patch: can't read '$line'" }
  }
}
puts "patch: [llength $adds] cells to add, [llength $rewires] pins to rewire, [llength $drops] cells to drop"

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "patch: no cell $name in the layout"
  }
  return $inst
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc is_register {master} {
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]}]
}

proc sweep {names} {
  set block [ord::get_db_block]
  set swept 0
  while {[llength $names]} {
    set net [$block findNet [lindex $names 0]]
    set names [lrange $names 1 end]
    if {$net eq "NULL"} {
      continue
    }
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || [llength [$net getBTerms]]} {
      continue
    }
    foreach driver $drivers {
      if {[is_register [$driver getMaster]]} {
        continue
      }
      foreach iterm [$driver getITerms] {
        set input [$iterm getNet]
        if {$input ne "NULL" && ![$input isSpecial] && $input ne $net} {
          lappend names [$input getName]
        }
      }
      odb::dbInst_destroy $driver
      incr swept
    }
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  return $swept
}

# Route what the patch changes incrementally, on the release's layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_CLK_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -start_incremental

# Make the new cells. Their names escape the brackets, as the names that
# the netlist reader gave the standing cells do.
set loose {}
set new_nets [dict create]
set created [dict create]
foreach entry $adds {
  lassign $entry name master_name
  if {[regexp {^DFFHQNx([0-9])_(.*)$} $master_name -> drive flavour]} {
    set master_name SDFHx${drive}_$flavour
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "patch: no master $master_name"
  }
  dict set created $name [odb::dbInst_create $block $master [string map {[ \\[ ] \\]} $name]]
}

proc net_of {ref} {
  global block new_nets created
  lassign [split $ref :] kind name pin
  switch $kind {
    port {
      set net [[$block findBTerm $name] getNet]
    }
    old {
      set iterm [[find_inst $name] findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "max_rank_net_[dict size $new_nets]"]
        dict set new_nets $ref $net
        $iterm connect $net
      }
    }
    new {
      if {![dict exists $new_nets $ref]} {
        set net [odb::dbNet_create $block "max_rank_net_[dict size $new_nets]"]
        dict set new_nets $ref $net
        [[dict get $created $name] findITerm $pin] connect $net
      }
      set net [dict get $new_nets $ref]
    }
    default {
      error "patch: reference $ref is no data net"
    }
  }
  return $net
}

set clocked {}
foreach entry $rewires {
  lassign $entry name pin ref
  set iterm [[find_inst $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [net_of $ref]
  if {$old ne "NULL"} {
    lappend loose [$old getName]
  }
}

# Connect the new cells; clocks wait until the cells are placed
foreach entry $pins {
  lassign $entry name pin ref
  set iterm [[dict get $created $name] findITerm $pin]
  if {[string match clock:* $ref]} {
    lappend clocked [list $name $pin [lindex [split $ref :] 1]]
    continue
  }
  $iterm connect [net_of $ref]
}
puts "patch: [dict size $created] cells added, [dict size $new_nets] nets made"

# Drop the cells that nothing needs, then every cell that drove only them
set dropped 0
foreach name $drops {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend loose [$net getName]
    }
  }
  odb::dbInst_destroy $inst
  incr dropped
}

set swept [sweep $loose]
puts "patch: dropped $dropped cells and swept $swept more that drove only them"

# Find the leaf nets of a clock gate's tree: those that clock flops. A net
# that clocks only further gates is balanced earlier, for their own trees.
proc leaf_nets {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|INV)} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[regexp {^(SDF|DFF)} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr sinks
      }
    }
    if {$sinks} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# Place each new flop beside the leaf buffer of its gate's tree nearest to
# the standing cells that it connects to, and hang its clock on that leaf
proc standing_peers {inst} {
  global standing
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer ne $inst && [dict exists $standing [$peer getName]]} {
        lappend points [$peer getLocation]
      }
    }
  }
  return $points
}

proc mean_point {points} {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
               [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

# Each leaf takes at most two new flops, so that no leaf's slew grows much.
set leaves_of [dict create]
set taken [dict create]
set placed {}
foreach entry $clocked {
  lassign $entry name pin gate
  if {![dict exists $leaves_of $gate]} {
    set leaves [leaf_nets [[[find_inst $gate] findITerm GCLK] getNet]]
    if {![llength $leaves]} {
      error "patch: the clock gate $gate drives no flop"
    }
    dict set leaves_of $gate $leaves
  }
  set leaves [dict get $leaves_of $gate]
  set inst [dict get $created $name]
  set points [standing_peers $inst]
  if {![llength $points]} {
    set points [lmap leaf $leaves { [net_driver $leaf] getLocation }]
  }
  lassign [mean_point $points] x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    if {[dict exists $taken [$leaf getName]] && [dict get $taken [$leaf getName]] >= 2} {
      continue
    }
    lassign [[net_driver $leaf] getLocation] lx ly
    set span [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $span < $best_distance} {
      set best $leaf
      set best_distance $span
      set spot [list $lx $ly]
    }
  }
  if {$best eq ""} {
    error "patch: every leaf of $gate has taken two new flops"
  }
  dict incr taken [$best getName]
  [$inst findITerm $pin] connect $best
  $inst setLocation {*}$spot
  $inst setPlacementStatus PLACED
  lappend placed $name
  puts "patch: $name on [$best getName]"
}

# Place the other new cells at the mean of the placed pins that they
# connect to, in rounds, since some connect only to other new cells
set unplaced [lmap name [dict keys $created] { expr {$name in $placed ? [continue] : $name} }]
for {set round 0} {$round < 8 && [llength $unplaced]} {incr round} {
  set left {}
  foreach name $unplaced {
    set inst [dict get $created $name]
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer ne $inst && [$peer getPlacementStatus] ne "NONE"} {
          lappend points [$peer getLocation]
        }
      }
    }
    if {![llength $points]} {
      lappend left $name
      continue
    }
    $inst setLocation {*}[mean_point $points]
    $inst setPlacementStatus PLACED
  }
  set unplaced $left
}
if {[llength $unplaced]} {
  error "patch: [llength $unplaced] new cells connect to nothing placed, first [lindex $unplaced 0]"
}

# Legalize the new cells into free sites with every standing cell locked
legalize_around $standing

# Report how far each new flop landed from its clock buffer
set farthest 0
foreach name $placed {
  set inst [dict get $created $name]
  set span [expr {[distance $inst [net_driver [[$inst findITerm CLK] getNet]]] / double($dbu)}]
  set farthest [expr {max($farthest, $span)}]
}
puts [format "patch: every new flop within %.1f um of its clock buffer" $farthest]

# Walk every chain from its scan_in port, so that each flop knows its chain
proc next_scan_pins {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set file [open $::env(START_DIR)/scan_chains.txt]
set chain_lines [split [string trim [read $file]] "\n"]
close $file
set chain_of [dict create]
set lengths {}
set firsts {}
foreach line $chain_lines {
  lassign $line index clock length first last
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set count 0
  while {1} {
    set next [next_scan_pins $net]
    if {[llength $next] != 1} {
      if {$count != $length} {
        puts "patch: chain $index stops at [$net getName]: [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName] }]"
      }
      break
    }
    set inst [lindex $next 0]
    dict set chain_of [$inst getName] [list $index $clock]
    incr count
    set net [[$inst findITerm QN] getNet]
  }
  if {$count != $length} {
    error "patch: chain $index holds $count flops where the stitch wrote $length"
  }
  lappend lengths $count
  lappend firsts $first
}
puts "patch: chains of $lengths flops traced"

# Stitch each new flop into the chain of its domain, ahead of the nearest
# standing flop that is not the first of its chain
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      set net [[$driver findITerm A] getNet]
    }
  }
  return ""
}

set scan_flops {}
dict for {name entry} $chain_of {
  if {$name in $firsts} {
    continue
  }
  set inst [find_inst $name]
  lassign [$inst getLocation] x y
  lappend scan_flops [list $inst [lindex $entry 0] [lindex $entry 1] $x $y]
}
dict for {name inst} $created {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_root [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] ix iy
  set best ""
  set best_distance 0
  foreach candidate $scan_flops {
    lassign $candidate flop index clock x y
    if {$clock ne $domain} {
      continue
    }
    set span [expr {abs($x - $ix) + abs($y - $iy)}]
    if {$best eq "" || $span < $best_distance} {
      set best $candidate
      set best_distance $span
    }
  }
  if {$best eq ""} {
    error "patch: no chain of $domain for $name"
  }
  lassign $best flop index clock
  set scan_in [$flop findITerm SI]
  set net [$scan_in getNet]
  [$inst findITerm SI] connect $net
  [$inst findITerm SE] connect [[$flop findITerm SE] getNet]
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "[$inst getName]_scan"]
    [$inst findITerm QN] connect $output
  }
  $scan_in disconnect
  $scan_in connect $output
  lset lengths $index [expr {[lindex $lengths $index] + 1}]
  puts [format "patch: %s into chain %d ahead of %s, %.1f um" $name $index [$flop getName] [expr {$best_distance / double($dbu)}]]
}

# Write the chains as the stitch does
set file [open $::env(BUILD_DIR)/scan_chains.txt w]
foreach line $chain_lines length $lengths {
  lassign $line index clock old first last
  puts $file "$index $clock $length $first $last"
}
close $file
puts "patch: chain lengths $lengths"

# Every new cell's pins must be connected but the clock gates' test pins
dict for {name inst} $created {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm getNet] eq "NULL" && ![$iterm isOutputSignal]} {
      error "patch: $name pin [[$iterm getMTerm] getName] is open"
    }
  }
}
global_connect

# Take the wires off every net that the patch touched, and route them again
set touched [dict create]
foreach name $loose {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
dict for {name inst} $created {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set file [open $::env(BUILD_DIR)/9_patch_nets.txt w]
dict for {name net} $touched {
  puts $file $name
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
close $file
puts "patch: [dict size $touched] nets to route again"
global_route -end_incremental
detailed_route -output_drc $::env(BUILD_DIR)/9_patch_drc.rpt -verbose 1
save_stage 9_patch
write_verilog -remove_cells [list $::env(TAP_CELL_NAME)] $::env(BUILD_DIR)/9_patch.v
