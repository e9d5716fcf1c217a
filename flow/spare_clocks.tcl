# Spare clusters after global placement: each spare flop's clock on the
# gated clock of the nearest unit, and SLVT twins over the units named in
# SPARE_SLVT_UNITS. Sourced by the placement stage before the chains are
# stitched, so that the flops join the chains of their clock's domain.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# A unit's own clock gate, and the unit's name without escapes
proc unit_of_gate {inst} {
  set name [$inst getName]
  if {![string match ICG* [[$inst getMaster] getName]] || ![regexp {^(u_.*)\.u_gate\.u_icg$} $name -> unit]} {
    return ""
  }
  return [string map {\\ ""} $unit]
}

# The unit gate above a clock net, through the synthesis clock gates
proc unit_gate {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} {
      return ""
    }
    if {[unit_of_gate $driver] ne ""} {
      return $driver
    }
    set net [[$driver findITerm CLK] getNet]
  }
  return ""
}

# The placed flops of the units, by gate
set gated {}
set gate_of_net [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* $name]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  if {![dict exists $gate_of_net [$net getName]]} {
    dict set gate_of_net [$net getName] [unit_gate $net]
  }
  set gate [dict get $gate_of_net [$net getName]]
  if {$gate eq ""} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend gated [list $x $y $gate]
}
puts "spares: [llength $gated] placed flops under unit gates"

# Clusters and their centres
set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_c[0-9]+)_} [$inst getName] -> cluster]} {
    dict lappend clusters $cluster $inst
  }
}

set slvt_units $::env(SPARE_SLVT_UNITS)
set nearest $::env(SPARE_NEAREST)
set list_file [open $::env(BUILD_DIR)/spares.txt w]
puts $list_file "# Spare clusters, written by flow/spare_clocks.tcl after global placement: each cluster's"
puts $list_file "# centre, the unit and the gate that clock its two flops, their domain and the VT of its gates"
puts $list_file "# cluster x_um y_um unit gate domain vt"
set hung [dict create]
set twins 0
dict for {cluster insts} $clusters {
  set sx 0.0
  set sy 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
    set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set cx [expr {$sx / [llength $insts]}]
  set cy [expr {$sy / [llength $insts]}]

  # The unit with most of the nearest gated flops; a tie goes to the unit
  # of the nearer flop
  set near [lrange [lsort -real -index 0 [lmap flop $gated {
    lassign $flop x y gate
    list [expr {hypot($x - $cx, $y - $cy)}] $gate
  }]] 0 [expr {$nearest - 1}]]
  set votes [dict create]
  foreach entry $near {
    dict incr votes [lindex $entry 1]
  }
  set gate ""
  set most 0
  foreach entry $near {
    set candidate [lindex $entry 1]
    if {[dict get $votes $candidate] > $most} {
      set gate $candidate
      set most [dict get $votes $candidate]
    }
  }
  if {$gate eq ""} {
    error "spares: no gated flop near $cluster"
  }
  set unit [unit_of_gate $gate]
  set gclk [[$gate findITerm GCLK] getNet]
  set root [[$gate findITerm CLK] getNet]
  while {[llength [$root getBTerms]] == 0} {
    set driver [lindex [lmap iterm [$root getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0]
    set root [[[$driver getInst] findITerm CLK] getNet]
  }
  set domain [[lindex [$root getBTerms] 0] getName]

  # Clock the flops from the unit's gate, and swap the gates to SLVT over
  # the tightest units
  set vt L
  if {$unit in $slvt_units} {
    set vt SL
  }
  foreach inst $insts {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      [$inst findITerm CLK] connect $gclk
      dict incr hung [$gate getName]
      continue
    }
    if {$vt eq "SL" && ![regexp {^(TIE|HB)} $master]} {
      set twin [$db findMaster [string map {_ASAP7_75t_L _ASAP7_75t_SL} $master]]
      if {$twin eq "NULL"} {
        error "spares: no SLVT twin of $master"
      }
      $inst swapMaster $twin
      incr twins
    }
  }
  puts $list_file [format "%s %.3f %.3f %s %s %s %s" $cluster [expr {$cx / $dbu}] [expr {$cy / $dbu}] \
    $unit [$gate getName] $domain $vt]
}
close $list_file
dict for {gate count} $hung {
  puts "spares: $count spare flops on $gate"
}
puts "spares: $twins gates swapped to SLVT twins"
