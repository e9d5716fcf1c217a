# Clock insertion and skew by corner

set limit_insertion_ps [expr {[info exists ::env(INSERTION_LIMIT_PS)] ? $::env(INSERTION_LIMIT_PS) : 350.0}]
set limit_skew_ps [expr {[info exists ::env(SKEW_LIMIT_PS)] ? $::env(SKEW_LIMIT_PS) : 80.0}]
set clock_name [expr {[info exists ::env(CLOCK_NAME)] ? $::env(CLOCK_NAME) : "core_clk"}]

proc require {names} {
  foreach name $names {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "clock_tree: $name is not set"
    }
  }
}

proc require_files {paths} {
  foreach path $paths {
    if {![file isfile $path]} {
      error "clock_tree: missing input $path"
    }
  }
}

# Run one timer session a corner, so that no corner's libraries leak into
# another's clock arrivals. Under tclsh this script is the driver.
if {[info commands read_liberty] eq ""} {
  set verdict FAIL
  set figure ""
  set worst_insertion 0.0
  set worst_skew 0.0
  set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "ss tt ff"}]
  set results {}
  if {[catch {
    require {DESIGN LEF_FILES SDC_FILE WORK_DIR}
    file mkdir $::env(WORK_DIR)
    foreach corner $corners {
      set upper [string toupper $corner]
      require [list LIBS_$upper SPEF_$upper]
      require_files [list $::env(DESIGN) $::env(SDC_FILE) $::env(SPEF_$upper)]
      require_files $::env(LIBS_$upper)
      set log [file join $::env(WORK_DIR) clock_tree.$corner.log]
      puts "clock_tree: $corner: timing [file tail $::env(DESIGN)] with [file tail $::env(SPEF_$upper)], log in $log"
      set ::env(CLOCK_CORNER) $corner
      set ::env(LIB_FILES) $::env(LIBS_$upper)
      set ::env(SPEF_FILE) $::env(SPEF_$upper)
      set status [catch {exec openroad -no_init -no_splash -exit -threads 4 [info script] > $log 2>@1} message]
      set found 0
      set reason "no result"
      set channel [open $log]
      while {[gets $channel line] >= 0} {
        if {[regexp {^clock_tree: } $line]} {
          puts $line
        }
        set pattern {^clock_tree: (\w+) (\d+) sinks insertion ([-0-9.]+) ps skew ([-0-9.]+) ps}
        if {[regexp $pattern $line -> name sinks insertion skew]} {
          lappend results [list $name $sinks $insertion $skew]
          set found 1
        }
        if {[regexp {^Error: (.*)$} $line -> reason]} {
          regsub {^clock_tree\.tcl, \d+ } $reason {} reason
        }
      }
      close $channel
      if {$status || !$found} {
        error "clock_tree: the $corner session stopped: $reason (see $log)"
      }
    }
    foreach result $results {
      lassign $result name sinks insertion skew
      set worst_insertion [expr {max($worst_insertion, $insertion)}]
      set worst_skew [expr {max($worst_skew, $skew)}]
    }
    set met [expr {$worst_insertion <= $limit_insertion_ps && $worst_skew <= $limit_skew_ps}]
    set verdict [expr {$met ? "PASS" : "FAIL"}]
    set parts [lmap result $results {
      lassign $result name sinks insertion skew
      format "%s %.0f/%.0f" $name $insertion $skew
    }]
    set figure [format "insertion %.1f ps, skew %.1f ps over %s sinks of %s (limits %g and %g ps), by corner %s" \
      $worst_insertion $worst_skew [lindex $results 0 1] $clock_name $limit_insertion_ps $limit_skew_ps \
      [join $parts ", "]]
  } message]} {
    set figure $message
  }
  puts "check-clocks: $verdict $figure"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# Corner session
set corner $::env(CLOCK_CORNER)
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
if {[string match *.def $::env(DESIGN)]} {
  read_def $::env(DESIGN)
} else {
  read_verilog $::env(DESIGN)
  link_design tpmi
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Time the tree at its nominal delays. The derates of the constraints model
# variation along a path, which is not skew of the built tree.
unset_timing_derate
read_spef $::env(SPEF_FILE)

# Stop on a driver of a loaded net that the parasitics leave out. Unused
# outputs, such as the carry of a sum-only adder, have no wires to annotate.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "clock_tree: can't read the parasitic annotation report"
}
set loaded 0
set listing [lindex [regexp -inline {unannotated drivers\.\n(.*?)(?:\nFound|$)} $annotation] 1]
foreach line [split $listing "\n"] {
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    error "clock_tree: can't find the unannotated driver $name"
  }
  if {$net ne "" && [llength [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                                    [get_ports -quiet -of_objects $net -filter "direction == output"]]]} {
    incr loaded
  }
}
if {$loaded > 0} {
  error "clock_tree: $loaded drivers of loaded nets have no parasitics in $::env(SPEF_FILE)"
}
puts "clock_tree: $corner: every loaded net has parasitics ($unannotated drivers without loads have none)"

# Collect the sinks: register clock pins, and the clock pins of the macros.
# Clock gates are part of the tree, not sinks.
set kept {}
set clock_gates 0
foreach pin [all_registers -clock_pins] {
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    incr clock_gates
    continue
  }
  lappend kept $pin
}
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set master [[$inst getMaster] getName]
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]]] {
    set port [lindex [get_lib_pins -quiet */$master/[get_property $pin lib_pin_name]] 0]
    if {$port ne "" && ([get_property $port is_clock] || [get_property $port is_register_clock])} {
      lappend macro_pins $pin
      if {$pin ni $kept} {
        lappend kept $pin
      }
    }
  }
}

# Take each sink's rising arrival from the clock source
if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
  error "clock_tree: the time unit is not 1 ps"
}
set times {}
set others 0
foreach pin $kept {
  set clocks [get_property $pin clocks]
  if {[lsearch -exact [lmap clock $clocks { get_name $clock }] $clock_name] < 0} {
    incr others
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || ![string is double -strict $arrival]} {
    error "clock_tree: no arrival at [get_full_name $pin]"
  }
  lappend times [list [expr {$arrival * 1.0}] [get_full_name $pin]]
}
if {![llength $times]} {
  error "clock_tree: $clock_name reaches no sink"
}
set times [lsort -real -index 0 $times]
lassign [lindex $times 0] early early_pin
lassign [lindex $times end] late late_pin
puts "clock_tree: $corner: [llength $times] $clock_name sinks ([llength $macro_pins] macro clock pins among them),\
  $clock_gates clock gates and $others sinks of other clocks left out"
puts "clock_tree: $corner: earliest $early ps at $early_pin"
puts "clock_tree: $corner: latest $late ps at $late_pin"
foreach pin $macro_pins {
  set arrival [get_property $pin arrival_max_rise]
  puts [format "clock_tree: %s: macro pin %s at %.1f ps" $corner [get_full_name $pin] $arrival]
}
set skew [expr {$late - $early}]
puts [format "clock_tree: %s %d sinks insertion %.1f ps skew %.1f ps" $corner [llength $times] $late $skew]
