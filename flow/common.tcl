# Shared steps of the tpmi flow

# Read the technology, the cells, the macros and the slow corner
proc read_platform {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
  }
}

# Read a stage's database and its constraints
proc read_stage {name} {
  read_platform
  read_db $::env(BUILD_DIR)/$name.odb
  read_constraints $::env(FUNC_SDC)
}

# Read constraints and stop on any warning, so that a name which matches
# nothing never passes silently.
proc read_constraints {sdc} {
  tee -variable ::sdc_messages [list read_sdc $sdc]
  set warnings [regexp -all -inline -line {^\[WARNING STA-[0-9]+\].*$} $::sdc_messages]
  if {[llength $warnings]} {
    error "constraints: [llength $warnings] warnings in $sdc, first: [lindex $warnings 0]"
  }
  source $::env(SET_RC_TCL)
  puts "constraints: $sdc read clean"
}

# Stop when an endpoint is left unconstrained
proc check_constraints {} {
  tee -variable ::setup_report { check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks }
  if {[regexp {[A-Za-z]} $::setup_report]} {
    error "check_setup is not clean"
  }
  puts "constraints: check_setup clean"
}

# Stop when a supply pin is unconnected or a grid is broken
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
  if {$open} {
    error "supplies: $open supply pins are unconnected"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
  puts "supplies: every supply pin is connected and both grids are whole"
}

# Stop on a macro that is unplaced, off the grid, outside the core or on
# another macro
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [expr {round([[[ord::get_db] getTech] getManufacturingGrid])}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macros: $name is [$inst getPlacementStatus]"
    }
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] lx ly ux uy
    if {$lx < [$core xMin] || $ly < [$core yMin] || $ux > [$core xMax] || $uy > [$core yMax]} {
      error "macros: $name lies outside the core"
    }
    if {$lx % $grid || $ly % $grid} {
      error "macros: $name is off the manufacturing grid"
    }
    foreach other $boxes {
      lassign $other other_name olx oly oux ouy
      if {$lx < $oux && $olx < $ux && $ly < $ouy && $oly < $uy} {
        error "macros: $name overlaps $other_name"
      }
    }
    lappend boxes [list $name $lx $ly $ux $uy]
  }
  puts "macros: [llength $boxes] placed legally"
}

# Source the hook script that a release's settings name, if any
proc run_hook {name} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    puts "hook: $name $::env($name)"
    uplevel #0 [list source $::env($name)]
  }
}

# Write a stage's database and DEF
proc save_stage {name} {
  write_db $::env(BUILD_DIR)/$name.odb
  write_def $::env(BUILD_DIR)/$name.def
  puts "stage: wrote $name.odb and $name.def"
}
