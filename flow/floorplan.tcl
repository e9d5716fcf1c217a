# tpmi floorplan

source flow/common.tcl
read_platform
read_verilog $::env(NETLIST)
link_design tpmi
read_constraints $::env(FUNC_SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Sum the netlist's area, with each flop at the size of its scan twin
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQNx([0-9])_(.*)$} [$master getName] -> drive flavour]} {
    set twin [$db findMaster SDFHx${drive}_$flavour]
    set area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
    incr flops
  }
  set cell_area [expr {$cell_area + $area}]
}
puts [format "floorplan: %d flops, %.0f um2 of cells after scan, %.0f um2 of macros" $flops $cell_area $macro_area]

# Size the core at the target utilization, taps included
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [um [$site getHeight]]
set site_width [um [$site getWidth]]
set tap [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {[um [$tap getWidth]] * $row_height}]
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(CORE_ASPECT_RATIO)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
for {set pass 0} {$pass < 3} {incr pass} {
  set core_width [expr {sqrt($core_area * $aspect)}]
  set core_height [expr {$core_area / $core_width}]
  set taps [expr {($core_height / $row_height) * ($core_width / $::env(TAPCELL_DISTANCE) + 4)}]
  set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $utilization}]
}

# The SRAM columns and a south band of at least 20 um set the least height.
set sram [$db findMaster fakeram_256x128]
set sram_width [um [$sram getWidth]]
set sram_height [um [$sram getHeight]]
set least_height [expr {$sram_height + $::env(MACRO_HALO) + 20.0}]
if {$core_height < $least_height} {
  set core_height $least_height
  set core_width [expr {$core_area / $core_height}]
}
set core_height [expr {ceil($core_height / (2 * $row_height)) * 2 * $row_height}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]

# Keep the core of an earlier release where a grade must fit its outline
if {[info exists ::env(CORE_SIZE)] && $::env(CORE_SIZE) ne ""} {
  lassign $::env(CORE_SIZE) core_width core_height
  set start [expr {100.0 * ($cell_area + $macro_area + $taps * $tap_area) / ($core_width * $core_height)}]
  puts [format "floorplan: core held at %.3f x %.3f um, %.1f%% utilization" $core_width $core_height $start]
}
set margin [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
if {[info exists ::env(DIE_AREA_MAX)] && $::env(DIE_AREA_MAX) ne "" && $die_width * $die_height > $::env(DIE_AREA_MAX)} {
  error [format "floorplan: die %.1f um2 is over %s um2" [expr {$die_width * $die_height}] $::env(DIE_AREA_MAX)]
}
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

# Share the width between the columns by where the registers live
set columns {
  west {u_est}
  gram {u_sched u_chbuf u_gram u_proj}
  engines {u_eng}
  score {u_score}
}
set counts [dict create]
dict for {column prefixes} $columns {
  dict set counts $column 0
}
foreach inst [$block getInsts] {
  if {![string match DFFHQN* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  dict for {column prefixes} $columns {
    foreach prefix $prefixes {
      if {[string match "$prefix*" $name]} {
        dict incr counts $column
      }
    }
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
puts "floorplan: registers by column $counts"

# Place the channel-buffer SRAMs as two back-to-back pairs, flush north
set regfile [$db findMaster fakeregfile_64x64]
set regfile_width [um [$regfile getWidth]]
set regfile_height [um [$regfile getHeight]]
set pin_halo $::env(MACRO_HALO_PIN_SIDE)
set halo $::env(MACRO_HALO)
set east_gap 16.0
set free [expr {$core_width - 4 * $sram_width - $regfile_width - $pin_halo - $east_gap}]
set least_column 12.0
set widths [dict create]
dict for {column count} $counts {
  dict set widths $column [expr {max($least_column, $free * $count / double($total))}]
}
set scale [expr {$free / [tcl::mathop::+ {*}[dict values $widths]]}]
dict for {column width} $widths {
  dict set widths $column [expr {$width * $scale}]
}
proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}
set track 0.048
set sram_y [expr {floor(($margin + $core_height - $sram_height) / $track) * $track}]
set x [expr {$margin + [dict get $widths west]}]
set srams [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  $inst getName
}]]
if {[llength $srams] != 4} {
  error "floorplan: expected 4 fakeram_256x128, found [llength $srams]"
}
set arrangement columns
if {[info exists ::env(MACRO_ARRANGEMENT)] && $::env(MACRO_ARRANGEMENT) ne ""} {
  set arrangement $::env(MACRO_ARRANGEMENT)
}
if {$arrangement eq "columns"} {
  set orients {R0 MY R0 MY}
  foreach name $srams orient $orients index {0 1 2 3} {
    if {$index == 2} {
      set x [expr {$x + [dict get $widths gram]}]
    }
    if {$index % 2 == 0} {
      set x [snap $x $site_width]
    }
    place_macro -macro_name $name -location [list $x $sram_y] -orientation $orient
    puts [format "floorplan: S%d %s at %.3f %.3f %s" $index $name $x $sram_y $orient]
    set x [expr {$x + $sram_width}]
  }
} elseif {$arrangement eq "block"} {
  # Turn the SRAMs into a 2 x 2 block, flush north and centred west of the
  # register files, with both rows' pins facing a channel between them
  set block_width [expr {2 * $sram_height + 2 * $halo}]
  set channel [expr {2 * $pin_halo + $::env(MACRO_CHANNEL)}]
  set span [expr {$core_width - $regfile_width - $pin_halo - $east_gap}]
  set left [snap [expr {$margin + ($span - $block_width) / 2}] $site_width]
  set top_y [expr {floor(($margin + $core_height - $sram_width) / $track) * $track}]
  set bottom_y [expr {floor(($top_y - $channel - $sram_width) / $track) * $track}]
  set places [list \
    [list $left $top_y R90] \
    [list [snap [expr {$left + $sram_height + 2 * $halo}] $site_width] $top_y R90] \
    [list $left $bottom_y R270] \
    [list [snap [expr {$left + $sram_height + 2 * $halo}] $site_width] $bottom_y R270]]
  foreach name $srams place $places index {0 1 2 3} {
    lassign $place x y orient
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    puts [format "floorplan: S%d %s at %.3f %.3f %s" $index $name $x $y $orient]
  }
} else {
  error "floorplan: unknown macro arrangement '$arrangement'"
}

# Place the register files at the east edge, stacked, pins west to the scorer
set x [snap [expr {$margin + $core_width - $east_gap - $regfile_width}] $site_width]
set y [expr {floor(($margin + $core_height - $regfile_height) / $track) * $track}]
set regfiles [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
  $inst getName
}]]
if {[llength $regfiles] != 2} {
  error "floorplan: expected 2 fakeregfile_64x64, found [llength $regfiles]"
}
foreach name $regfiles {
  place_macro -macro_name $name -location [list $x $y] -orientation R0
  puts [format "floorplan: %s at %.3f %.3f R0" $name $x $y]
  set y [expr {floor(($y - 2 * $halo - $regfile_height) / $track) * $track}]
}

# Move the macros to the places of an earlier release, where given
if {[info exists ::env(MACRO_PLACES)] && $::env(MACRO_PLACES) ne ""} {
  foreach {wanted x y orient} $::env(MACRO_PLACES) {
    set found {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && [string map {\\ {}} [$inst getName]] eq $wanted} {
        set found $inst
      }
    }
    if {$found eq ""} {
      error "floorplan: no macro $wanted"
    }
    $found setPlacementStatus PLACED
    place_macro -macro_name [$found getName] -location [list $x $y] -orientation $orient
    puts [format "floorplan: %s held at %.3f %.3f %s" [$found getName] $x $y $orient]
  }
}

# Fix the macros and record their keep-outs, wide on the pin side
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  $inst setPlacementStatus FIRM
  set width [expr {round($pin_halo * $dbu)}]
  set narrow [expr {round($halo * $dbu)}]
  odb::dbBox_create $inst $width $narrow $narrow $narrow
}

# Cut the rows around the macros and add taps and end caps
tapcell -distance $::env(TAPCELL_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo \
  -halo_width_y $halo

# Reserve the band on each pin side, up to the end caps, for hold buffers.
# The blockage is hard through placement and turns soft after it, so that
# later repair may legalize buffers into it.
proc end_cap_edge {box side halo} {
  set block [ord::get_db_block]
  set reach [expr {round(($halo + 1.0) * [$block getDbUnitsPerMicron])}]
  set edges {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} {
      continue
    }
    set cap [$inst getBBox]
    if {[$cap yMax] <= [$box yMin] - $reach || [$cap yMin] >= [$box yMax]} {
      continue
    }
    if {$side eq "west" && [$cap xMax] <= [$box xMin] && [$cap xMax] > [$box xMin] - $reach} {
      lappend edges [$cap xMin]
    }
    if {$side eq "east" && [$cap xMin] >= [$box xMax] && [$cap xMin] < [$box xMax] + $reach} {
      lappend edges [$cap xMax]
    }
  }
  if {$side eq "west"} {
    return [um [tcl::mathfunc::min {*}$edges]]
  }
  return [um [tcl::mathfunc::max {*}$edges]]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set ly [expr {[um [$box yMin]] - $halo}]
  set uy [expr {min([um [$box yMax]] + $halo, $margin + $core_height)}]
  if {[$inst getOrient] eq "MY"} {
    set edge [end_cap_edge $box east $halo]
    create_blockage -region [list $edge $ly [expr {[um [$box xMax]] + $pin_halo}] $uy]
  } elseif {[$inst getOrient] in {R90 R270}} {
    # Rows run whole under a turned SRAM's pin side, with their taps, so its
    # keep-out alone holds the band
    continue
  } else {
    set edge [end_cap_edge $box west $halo]
    create_blockage -region [list [expr {[um [$box xMin]] - $pin_halo}] $ly $edge $uy]
  }
}

# Place the west and east pins on M4 and M6, each east pin level with its
# west partner so that abutted copies connect
proc partner {name} {
  if {$name eq "rpt_in_ready"} {
    return rpt_out_ready
  }
  regsub {^srs_in_} $name srs_out_ name
  regsub {^rpt_in_} $name rpt_out_ name
  return $name
}
proc ports {pattern} {
  return [lsort -dictionary [lmap bterm [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    $bterm getName
  }]]
}
set west [concat [ports srs_in_*] [ports rpt_in_*]]
set west_pitch 0.576
set west_span [expr {[llength $west] * $west_pitch}]
set y [expr {$margin + ($core_height - $west_span) / 2}]
set layers [list {*}$::env(IO_PLACER_H)]
set index 0
foreach name $west {
  set layer [lindex $layers [expr {$index % 2}]]
  set pitch [expr {$layer eq "M4" ? 0.048 : 0.064}]
  set offset [expr {$layer eq "M4" ? 0.012 : 0.016}]
  set pin_y [expr {$offset + round(($y - $offset) / $pitch) * $pitch}]
  set width [expr {$layer eq "M4" ? 0.024 : 0.032}]
  place_pin -pin_name $name -layer $layer -location [list 0 $pin_y] -pin_size [list 0.2 $width] -force_to_die_boundary
  place_pin -pin_name [partner $name] -layer $layer -location [list $die_width $pin_y] -pin_size [list 0.2 $width] -force_to_die_boundary
  set y [expr {$y + $west_pitch}]
  incr index
}
puts "floorplan: [llength $west] west pins, each with its east partner"

# Place the south pins on M5 and M7, core_clk at the centre
set south_left [concat [ports s_axi_*] [ports axi_rst_n]]
set south_right [concat [ports core_rst_n] [ports scan_en] [ports scan_in*] [ports scan_out*]]
set south_pitch 0.576
set centre [expr {$die_width / 2}]
set vertical [list {*}$::env(IO_PLACER_V)]
proc place_south {name x layer} {
  set pitch [expr {$layer eq "M5" ? 0.048 : 0.064}]
  set offset [expr {$layer eq "M5" ? 0.012 : 0.016}]
  set width [expr {$layer eq "M5" ? 0.024 : 0.032}]
  set pin_x [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
  place_pin -pin_name $name -layer $layer -location [list $pin_x 0] -pin_size [list $width 0.2] -force_to_die_boundary
}
place_south core_clk $centre [lindex $vertical 1]
place_south axi_clk [expr {$centre - 2 * $south_pitch}] [lindex $vertical 1]
set x [expr {$centre - 4 * $south_pitch}]
set index 0
foreach name [lreverse $south_left] {
  place_south $name $x [lindex $vertical [expr {$index % 2}]]
  set x [expr {$x - $south_pitch}]
  incr index
}
set x [expr {$centre + 4 * $south_pitch}]
set index 0
foreach name $south_right {
  place_south $name $x [lindex $vertical [expr {$index % 2}]]
  set x [expr {$x + $south_pitch}]
  incr index
}
puts "floorplan: [expr {[llength $south_left] + [llength $south_right] + 2}] south pins"

# Power grid
source flow/pdn.tcl
check_macros
check_supplies

check_constraints
save_stage 2_floorplan
