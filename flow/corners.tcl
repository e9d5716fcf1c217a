# Timing corners of the layout stages

proc corner_libraries {corner} {
  switch $corner {
    ss {
      return $::env(SLOW_LIB_FILES)
    }
    tt {
      return [string map {_SS_ _TT_} $::env(SLOW_LIB_FILES)]
    }
    ff {
      return $::env(FAST_LIB_FILES)
    }
  }
  error "corners: no libraries for $corner"
}

# Read the technology, the cells and the macros, with each corner's Liberty
proc read_corners {corners} {
  define_corners {*}$corners
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  foreach corner $corners {
    foreach lib [corner_libraries $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# Copy the constraints without the ports' driving cell. A timing model
# would add that cell into every arc, and a block clocked from a sharp edge
# at its clock ports must meet hold too.
proc constraints_without_drivers {sdc copy} {
  set file [open $sdc]
  set lines [split [read $file] \n]
  close $file
  set file [open $copy w]
  puts $file [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
  close $file
  return $copy
}

# Read a stage behind the tree. The port budgets follow the tree, so the
# constraints are read once the clocks are propagated.
proc read_clocked_stage {name corners} {
  read_corners $corners
  read_db $::env(BUILD_DIR)/$name.odb
  set ::clock_tree_built 1
  read_constraints $::env(FUNC_SDC)
  set_propagated_clock [all_clocks]
}

# Arrival of a clock pin midway between its early and late rising edge
proc mid_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clocks: no rising edge at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# Clock pins of the registers and macros on a clock. Clock gates are no sinks.
proc clock_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend sinks $pin
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![string match *clk [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin ni $sinks && $clock in [lmap found [get_property $pin clocks] { get_name $found }]} {
        lappend sinks $pin
      }
    }
  }
  return $sinks
}

# Mean, earliest and latest arrival over a clock's sinks at a corner
proc clock_tree_means {clock corner} {
  set times [lmap pin [clock_sinks $clock] { mid_arrival $pin $corner }]
  return [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
}

# Report insertion and skew of each clock at each corner, over every
# register and macro clock pin, each taken midway between its early and late
# arrival. Insertion is the latest late arrival.
proc report_clock_tree {corners} {
  set worst_insertion 0.0
  set worst_skew 0.0
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    set sinks [clock_sinks $name]
    foreach corner $corners {
      set times {}
      set latest 0.0
      foreach pin $sinks {
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
        if {![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
          error "clocks: no rising edge of $name at [get_full_name $pin]"
        }
        lappend times [expr {($early + $late) / 2.0}]
        set latest [expr {max($latest, $late)}]
      }
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      puts [format "clocks: %-8s %-2s %5d sinks, insertion %.1f ps, mean %.1f ps, skew %.1f ps" \
        $name $corner [llength $times] $latest $mean [expr {$high - $low}]]
      set worst_insertion [expr {max($worst_insertion, $latest)}]
      set worst_skew [expr {max($worst_skew, $high - $low)}]
    }
  }
  return [list $worst_insertion $worst_skew]
}

# Worst setup (max) or hold (min) slack over every corner
proc worst_slack {side} {
  with_output_to_variable text [list report_worst_slack -$side]
  if {![regexp {worst slack \S+ ([-0-9.eE+]+)} $text -> slack]} {
    error "timing: no worst $side slack in '$text'"
  }
  return $slack
}

# Total negative setup (max) or hold (min) slack over every corner
proc total_slack {side} {
  with_output_to_variable text [list report_tns -$side]
  if {![regexp {tns \S+ ([-0-9.eE+]+)} $text -> slack]} {
    error "timing: no total $side slack in '$text'"
  }
  return $slack
}

# Hold margin at the macros. A clock pin's own uncertainty replaces the
# clock's in the timer, so each macro clock pin gets the constraints' hold
# uncertainty plus the margin, and paths between registers keep sign-off's.
# The pins' setup uncertainty keeps the setup slack that the macro inputs
# had before the margin, so that hold repair pads no input below it.
proc set_macro_hold_margin {} {
  set file [open $::env(FUNC_SDC)]
  set text [read $file]
  close $file
  foreach side {setup hold} {
    if {![regexp -line "^\\s*set_clock_uncertainty\\s+-$side\\s+(\[0-9.\]+)" $text -> uncertainty($side)]} {
      error "corners: no $side uncertainty in $::env(FUNC_SDC)"
    }
  }
  set hold [expr {$uncertainty(hold) + $::env(MACRO_HOLD_MARGIN_PS)}]
  set setup [expr {$uncertainty(setup) + $::env(MACRO_SETUP_KEEP_PS)}]
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[string match *clk [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  if {![llength $pins]} {
    error "corners: no macro clock pins"
  }
  set_clock_uncertainty -hold $hold $pins
  set_clock_uncertainty -setup $setup $pins
  puts "corners: hold uncertainty $hold ps and setup uncertainty $setup ps at [llength $pins] macro clock pins"
}
