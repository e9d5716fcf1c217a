# Spare-cell clusters for metal-only changes

source flow/common.tcl
read_stage 3_scan

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  error "spares: no scan_en net"
}

# One cluster, row by row: name, master and the tie net of its inputs
set cluster_rows {
  {{dff0 SDFHx1 lo} {dff1 SDFHx1 lo} {inv4 INVx1 lo} {inv5 INVx1 lo} {tielo TIELOx1 -} {tiehi TIEHIx1 -}}
  {{nand0 NAND2x1 lo} {nand1 NAND2x1 lo} {nand2 NAND2x1 lo} {nand3 NAND2x1 lo}
   {nor0 NOR2x1 lo} {nor1 NOR2x1 lo} {nor2 NOR2x1 lo} {nor3 NOR2x1 lo}
   {inv0 INVx1 lo} {inv1 INVx1 lo} {inv2 INVx1 lo} {inv3 INVx1 lo}}
  {{aoi0 AOI22x1 hi} {aoi1 AOI22x1 hi} {oai0 OAI22x1 hi} {oai1 OAI22x1 hi} {xor0 XOR2x1 hi} {xor1 XOR2x1 hi}}
  {{ao0 AO22x1 hi} {ao1 AO22x1 hi} {ao2 AO22x1 hi} {ao3 AO22x1 hi}
   {buf0 BUFx4 lo} {buf1 BUFx4 lo} {hb0 HB1xp67 lo} {hb1 HB4xp67 lo}}
}
set row_widths {}
foreach cells $cluster_rows {
  set width 0
  foreach cell $cells {
    set master [$db findMaster [lindex $cell 1]_ASAP7_75t_L]
    if {$master eq "NULL"} {
      error "spares: no master [lindex $cell 1]_ASAP7_75t_L"
    }
    incr width [$master getWidth]
  }
  lappend row_widths $width
}
set footprint_rows [llength $cluster_rows]

# Rows by height, each a list of its segments
set site_width 0
set row_height 0
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
}
set row_ys [lsort -integer [dict keys $rows]]

# Keep-outs: each macro grown by the pin-side halo left and right and the
# narrow halo above and below, and the placement blockages
set pin_halo [expr {round($::env(MACRO_HALO_PIN_SIDE) * $dbu)}]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $pin_halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $pin_halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Placed cells by row: taps and end caps at this stage
set taken [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc in_keepout {lx ly ux uy} {
  foreach box $::keepouts {
    lassign $box klx kly kux kuy
    if {$lx < $kux && $klx < $ux && $ly < $kuy && $kly < $uy} {
      return 1
    }
  }
  return 0
}

# A span of one row is free if one segment holds it whole, and no keep-out
# or placed cell overlaps it
proc span_free {y lx ux} {
  if {![dict exists $::rows $y]} {
    return 0
  }
  set inside 0
  foreach segment [dict get $::rows $y] {
    if {$lx >= [lindex $segment 0] && $ux <= [lindex $segment 1]} {
      set inside 1
      break
    }
  }
  if {!$inside || [in_keepout $lx $y $ux [expr {$y + $::row_height}]]} {
    return 0
  }
  if {[dict exists $::taken $y]} {
    foreach span [dict get $::taken $y] {
      if {$lx < [lindex $span 1] && [lindex $span 0] < $ux} {
        return 0
      }
    }
  }
  return 1
}

# A cluster's footprint at row index r and x is free row by row
proc footprint_free {r x} {
  if {$r + $::footprint_rows > [llength $::row_ys]} {
    return 0
  }
  for {set i 0} {$i < $::footprint_rows} {incr i} {
    set y [lindex $::row_ys [expr {$r + $i}]]
    if {![span_free $y $x [expr {$x + [lindex $::row_widths $i]}]]} {
      return 0
    }
  }
  return 1
}

# Grid over the core; a grid cell with under SPARE_MIN_FREE of its area in
# free rows gets no cluster, and the others get one at the free footprint
# nearest their centre
lassign $::env(SPARE_GRID) columns lines
set min_free $::env(SPARE_MIN_FREE)
set pitch_x [expr {([$core xMax] - [$core xMin]) / double($columns)}]
set pitch_y [expr {([$core yMax] - [$core yMin]) / double($lines)}]
set cluster_width [tcl::mathfunc::max {*}$row_widths]
set cluster_height [expr {$footprint_rows * $row_height}]
set origin_x [[lindex [$block getRows] 0] getBBox]
set origin_x [$origin_x xMin]
set places {}
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set lx [expr {[$core xMin] + $column * $pitch_x}]
    set ly [expr {[$core yMin] + $line * $pitch_y}]
    set cx [expr {$lx + $pitch_x / 2}]
    set cy [expr {$ly + $pitch_y / 2}]
    set free 0
    for {set i 0} {$i < 20} {incr i} {
      for {set j 0} {$j < 20} {incr j} {
        set x [expr {round($lx + ($i + 0.5) * $pitch_x / 20)}]
        set y [expr {round($ly + ($j + 0.5) * $pitch_y / 20)}]
        set row [lindex $row_ys [expr {max(0, int(($y - [lindex $row_ys 0]) / $row_height))}]]
        if {$row ne "" && [span_free $row $x [expr {$x + 1}]]} {
          incr free
        }
      }
    }
    if {$free < $min_free * 400} {
      puts [format "spares: grid cell %d,%d has %.0f%% free, no cluster" $column $line [expr {$free / 4.0}]]
      continue
    }
    set candidates {}
    for {set r 0} {$r < [llength $row_ys]} {incr r} {
      set y [lindex $row_ys $r]
      if {$y < $ly || $y + $cluster_height > $ly + $pitch_y} {
        continue
      }
      set first [expr {$origin_x + int(ceil(($lx - $origin_x) / double($site_width))) * $site_width}]
      for {set x $first} {$x + $cluster_width <= $lx + $pitch_x} {incr x $site_width} {
        set dx [expr {$x + $cluster_width / 2.0 - $cx}]
        set dy [expr {$y + $cluster_height / 2.0 - $cy}]
        lappend candidates [list [expr {$dx * $dx + $dy * $dy}] $r $x]
      }
    }
    set found 0
    foreach candidate [lsort -real -index 0 $candidates] {
      lassign $candidate distance r x
      if {[footprint_free $r $x]} {
        lappend places [list $column $line $r $x]
        set found 1
        break
      }
    }
    if {!$found} {
      puts "spares: grid cell $column,$line has no free footprint"
    }
  }
}

# Make the clusters: cells fixed in place, every input on a tie net of the
# cluster, the flops' scan enable on scan_en. Outputs stay open; the clock
# pins wait for placement, which shows the nearest unit.
set index 0
set area 0.0
foreach place $places {
  lassign $place column line r x
  set name [format spare_c%02d $index]
  set nets [dict create]
  foreach tie {lo hi} {
    set net [odb::dbNet_create $block ${name}_$tie]
    dict set nets $tie $net
  }
  for {set i 0} {$i < $footprint_rows} {incr i} {
    set y [lindex $row_ys [expr {$r + $i}]]
    set orient [lindex [lindex [dict get $rows $y] 0] 2]
    set cx $x
    foreach cell [lindex $cluster_rows $i] {
      lassign $cell kind type tie
      set master [$db findMaster ${type}_ASAP7_75t_L]
      set inst [odb::dbInst_create $block $master ${name}_$kind]
      $inst setOrient $orient
      $inst setLocation $cx $y
      $inst setPlacementStatus FIRM
      set cx [expr {$cx + [$master getWidth]}]
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
      if {$type eq "TIELOx1"} {
        [$inst findITerm L] connect [dict get $nets lo]
        continue
      }
      if {$type eq "TIEHIx1"} {
        [$inst findITerm H] connect [dict get $nets hi]
        continue
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        switch [[$iterm getMTerm] getName] {
          CLK - SI {}
          SE { $iterm connect $scan_en }
          default { $iterm connect [dict get $nets $tie] }
        }
      }
    }
  }
  incr index
}
global_connect
puts [format "spares: %d clusters of %d cells, %.1f um2, on a %dx%d grid of %.1f x %.1f um" $index \
  [tcl::mathop::+ {*}[lmap cells $cluster_rows { llength $cells }]] $area $columns $lines \
  [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}]]
check_supplies
save_stage 3_spare
