# Hold margin at the macro pins

set margin_ps [expr {[info exists ::env(MARGIN_PS)] && $::env(MARGIN_PS) ne "" ? $::env(MARGIN_PS) : 5.0}]

proc require {names} {
  foreach name $names {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "macro_hold: $name is not set"
    }
  }
}

proc require_files {paths} {
  foreach path $paths {
    if {![file isfile $path]} {
      error "macro_hold: missing input $path"
    }
  }
}

# Inputs of one session, in the order that its result file lists them
proc session_inputs {mode corner} {
  set upper [string toupper $corner]
  set inputs [list $::env(DESIGN) $::env(SDC_[string toupper $mode]) $::env(SPEF_$upper)]
  foreach lib $::env(LIBS_$upper) {
    lappend inputs $lib
  }
  return $inputs
}

# Run one timer session for each mode and corner, several at once. Under
# tclsh this script is the driver.
if {[info commands read_liberty] eq ""} {
  set modes [expr {[info exists ::env(MODES)] ? $::env(MODES) : "func shift"}]
  set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "ss ff"}]
  set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
  set reuse [expr {[info exists ::env(REUSE_SESSIONS)] && $::env(REUSE_SESSIONS) eq "1"}]
  set sessions_only [expr {[info exists ::env(SESSIONS_ONLY)] && $::env(SESSIONS_ONLY) eq "1"}]

  proc result_file {mode corner} {
    file join $::env(WORK_DIR) macro_hold.$mode.$corner.result
  }

  # Keep a session's result while it is newer than every one of its inputs
  proc current {mode corner} {
    set result [result_file $mode $corner]
    if {![file isfile $result]} {
      return 0
    }
    set channel [open $result]
    set text [read $channel]
    close $channel
    if {![regexp -line {^inputs: (.*)$} $text -> inputs] || $inputs ne [join [session_inputs $mode $corner]]} {
      return 0
    }
    foreach path [concat [session_inputs $mode $corner] [list [info script]]] {
      if {![file exists $path] || [file mtime $path] >= [file mtime $result]} {
        return 0
      }
    }
    return 1
  }

  proc start_session {mode corner} {
    set log [file join $::env(WORK_DIR) macro_hold.$mode.$corner.log]
    file delete -force [result_file $mode $corner]
    puts "macro_hold: $mode $corner: timing [file tail $::env(DESIGN)] with [file tail $::env(SPEF_[string toupper $corner])],\
      log in $log"
    set ::env(HOLD_MODE) $mode
    set ::env(HOLD_CORNER) $corner
    set channel [open [list | openroad -no_init -no_splash -exit -threads $::session_threads $::session_script 2>@1]]
    fconfigure $channel -blocking 0 -buffering line
    fileevent $channel readable [list session_output $channel [open $log w] $mode $corner]
    incr ::running
  }

  proc session_output {channel log mode corner} {
    while {[gets $channel line] >= 0} {
      puts $log $line
      if {[regexp {^macro_hold: } $line]} {
        puts $line
      }
      if {[regexp {^Error: (.*)$} $line -> reason]} {
        regsub {^macro_hold[.a-z]*\.tcl, \d+ (macro_hold: )?} $reason {} reason
        set ::reason($mode,$corner) $reason
      }
    }
    if {![eof $channel]} {
      return
    }
    fconfigure $channel -blocking 1
    set ::status($mode,$corner) [catch {close $channel}]
    close $log
    incr ::running -1
    if {[llength $::waiting]} {
      start_session {*}[lindex $::waiting 0]
      set ::waiting [lrange $::waiting 1 end]
    }
    if {$::running == 0} {
      set ::all_done 1
    }
  }

  set verdict FAIL
  set figure ""
  if {[catch {
    require {DESIGN LEF_FILES WORK_DIR}
    if {![string is double -strict $margin_ps]} {
      error "macro_hold: the margin '$margin_ps' is not a number"
    }
    file mkdir $::env(WORK_DIR)
    set sessions {}
    foreach mode $modes {
      foreach corner $corners {
        set upper [string toupper $corner]
        require [list SDC_[string toupper $mode] LIBS_$upper SPEF_$upper]
        require_files [session_inputs $mode $corner]
        lappend sessions [list $mode $corner]
      }
    }

    # Start the sessions that are not kept, as many at once as threads allow.
    # They run a copy of this script, because OpenROAD reads a script as it
    # goes and an edit during the run would break them.
    set session_script [file join $::env(WORK_DIR) macro_hold.session.tcl]
    file copy -force [info script] $session_script
    set waiting {}
    foreach session $sessions {
      if {$reuse && [current {*}$session]} {
        puts "macro_hold: [join $session " "]: keeping the session in [result_file {*}$session]"
      } else {
        lappend waiting $session
      }
    }
    set parallel [expr {max(1, min($threads, [llength $waiting]))}]
    set session_threads [expr {max(1, $threads / $parallel)}]
    set running 0
    set all_done [expr {[llength $waiting] == 0}]
    set first [lrange $waiting 0 [expr {$parallel - 1}]]
    set waiting [lrange $waiting $parallel end]
    foreach session $first {
      start_session {*}$session
    }
    if {!$all_done} {
      vwait all_done
    }

    # Read each session's figures
    set results {}
    set stopped {}
    foreach session $sessions {
      lassign $session mode corner
      set result [result_file $mode $corner]
      set line ""
      if {[file isfile $result]} {
        set channel [open $result]
        regexp -line {^figures: .*$} [read $channel] line
        close $channel
      }
      set pattern {^figures: hold macro (\S+) other (\S+) setup into (\S+) from (\S+) other (\S+) under (\d+) of (\d+) at (\S+)$}
      if {([info exists status($mode,$corner)] && $status($mode,$corner)) || ![regexp $pattern $line -> \
             hold_macro hold_other setup_into setup_from setup_other under pins worst_pin]} {
        set why [expr {[info exists reason($mode,$corner)] ? $reason($mode,$corner) : "no figures"}]
        dict lappend stopped $why "$mode $corner"
        continue
      }
      lappend results [list $mode $corner $hold_macro $hold_other $setup_into $setup_from $setup_other $under $pins $worst_pin]
    }
    if {[dict size $stopped]} {
      set causes [lmap {why names} $stopped { format "%s: %s" [join $names ", "] $why }]
      error "macro_hold: sessions stopped, [join $causes {; }] (logs in $::env(WORK_DIR))"
    }
    if {$sessions_only} {
      puts "macro_hold: [llength $results] sessions complete"
      exit 0
    }

    # One line per mode and corner, then the verdict
    puts "macro_hold: slack in ps, and macro inputs under the margin of those timed"
    puts [format "macro_hold: %-6s %-6s %12s %12s %12s %12s %12s %8s" mode corner "hold macro" "hold other" \
      "setup into" "setup from" "setup other" "under"]
    set worst ""
    set under_total 0
    foreach result $results {
      lassign $result mode corner hold_macro hold_other setup_into setup_from setup_other under pins worst_pin
      puts [format "macro_hold: %-6s %-6s %12s %12s %12s %12s %12s %8s" $mode $corner $hold_macro $hold_other \
        $setup_into $setup_from $setup_other "$under/$pins"]
      incr under_total $under
      if {$worst eq "" || $hold_macro < [lindex $worst 0]} {
        set worst [list $hold_macro $mode $corner $worst_pin $under $pins]
      }
    }
    lassign $worst worst_slack worst_mode worst_corner worst_pin worst_under worst_pins
    set verdict [expr {$under_total == 0 && $worst_slack >= $margin_ps ? "PASS" : "FAIL"}]
    set figure [format "worst hold at a macro input %.1f ps at %s %s (%s), margin %g ps, %d of %d inputs under it there" \
      $worst_slack $worst_mode [string toupper $worst_corner] $worst_pin $margin_ps $worst_under $worst_pins]
  } message]} {
    set figure $message
  }
  if {$sessions_only} {
    puts $figure
    exit 1
  }
  puts "check-macro-hold: $verdict $figure"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# Mode and corner session
set mode $::env(HOLD_MODE)
set corner $::env(HOLD_CORNER)
set upper [string toupper $corner]
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIBS_$upper) {
  read_liberty $lib
}
if {[string match *.def $::env(DESIGN)]} {
  read_def $::env(DESIGN)
} else {
  read_verilog $::env(DESIGN)
  link_design tpmi
}

# Read the parasitics ahead of the constraints, as sign-off does, because
# the port budgets follow the clock tree's arrivals on the extracted wires
read_spef $::env(SPEF_$upper)
set ::clock_tree_built 1
read_sdc $::env(SDC_[string toupper $mode])
set_propagated_clock [all_clocks]
puts "macro_hold: $mode $corner: design, constraints and parasitics read"

# Leave open the SE pin of every clock gate that the constraints hold at 1.
# The timer disables a gate's rising CLK to GCLK arc when SE is a constant
# 1, so in shift mode no register or macro behind a gate would see the
# rising edge. The gate is transparent then, which the open pin keeps.
# Set them all in one command, since each one propagates the constants anew.
set held {}
foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
  set pin [get_pins -quiet [get_full_name $gate]/SE]
  if {$pin ne "" && [sta::pin_sim_logic_value $pin] eq "1"} {
    lappend held $pin
  }
}
if {[llength $held]} {
  set_logic_dc $held
  puts "macro_hold: $mode $corner: SE left open on [llength $held] clock gates held at 1"

  # Read the constraints again, so that the port budgets take the mean
  # arrival over the registers behind those gates too, as sign-off does
  read_sdc $::env(SDC_[string toupper $mode])
  set_propagated_clock [all_clocks]
}

# Stop on a driver of a loaded net that the parasitics leave out. Unused
# outputs, such as the unread bits of a macro's read data, have no wires.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "macro_hold: can't read the parasitic annotation report"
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
    error "macro_hold: can't find the unannotated driver $name"
  }
  if {$net ne "" && [llength [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                                    [get_ports -quiet -of_objects $net -filter "direction == output"]]]} {
    incr loaded
  }
}
if {$loaded > 0} {
  error "macro_hold: $::env(SPEF_$upper) leaves out the parasitics of $loaded loaded nets"
}
if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
  error "macro_hold: the time unit is not 1 ps"
}

# Sort the macro pins: clock pins start paths, the other inputs end them
set macro_inputs {}
set macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set master [[$inst getMaster] getName]
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set port [lindex [get_lib_pins -quiet */$master/[get_property $pin lib_pin_name]] 0]
    if {$port eq ""} {
      error "macro_hold: $master has no Liberty pin for [get_full_name $pin]"
    }
    if {[get_property $port is_clock] || [get_property $port is_register_clock]} {
      lappend macro_clocks $pin
    } else {
      lappend macro_inputs $pin
    }
  }
}
if {![llength $macro_clocks] || ![llength $macro_inputs]} {
  error "macro_hold: the design has no macro with clock and input pins"
}

# Put the paths that macros launch in a group of their own, so that the
# clock groups hold only the paths of the other registers and ports
group_path -name macro_outputs -from $macro_clocks

# Hold and setup slack at each macro input. An input that no path reaches,
# such as a tied address bit, has no slack.
set hold_macro ""
set setup_into ""
set worst_pin ""
set timed 0
set under 0
foreach pin $macro_inputs {
  set hold [get_property $pin slack_min]
  set setup [get_property $pin slack_max]
  if {![string is double -strict $hold] || abs($hold) > 1e20} {
    continue
  }
  incr timed
  if {$hold < $margin_ps} {
    incr under
  }
  if {$hold_macro eq "" || $hold < $hold_macro} {
    set hold_macro $hold
    set worst_pin [get_full_name $pin]
  }
  if {$setup_into eq "" || $setup < $setup_into} {
    set setup_into $setup
  }
}
if {!$timed} {
  error "macro_hold: no path ends at any of the [llength $macro_inputs] macro inputs"
}
puts [format "macro_hold: %s %s: %d of %d macro inputs timed, worst hold %.1f ps at %s" \
  $mode $corner $timed [llength $macro_inputs] $hold_macro $worst_pin]

# Worst slack of the paths that the macros launch
set setup_from ""
foreach end [find_timing_paths -path_delay max -from $macro_clocks -group_path_count 1] {
  set slack [get_property $end slack]
  if {$setup_from eq "" || $slack < $setup_from} {
    set setup_from $slack
  }
}
if {$setup_from eq ""} {
  error "macro_hold: no path starts at a macro output"
}

# Worst slack elsewhere: the first path in slack order that does not end at
# a macro input, and for setup does not start at a macro output either
proc is_macro_pin {name} {
  set pin [get_pins -quiet $name]
  expr {$pin ne "" && [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]}
}
proc worst_elsewhere {side count} {
  foreach end [find_timing_paths -path_delay $side -sort_by_slack -group_path_count $count -endpoint_path_count 1] {
    if {[is_macro_pin [get_full_name [get_property $end endpoint]]]} {
      continue
    }
    if {$side eq "max" && [is_macro_pin [get_full_name [get_property $end startpoint]]]} {
      continue
    }
    return [get_property $end slack]
  }
  return ""
}
foreach side {min max} {
  set worst [worst_elsewhere $side 20]
  if {$worst eq ""} {
    set worst [worst_elsewhere $side [expr {[llength $macro_inputs] + 1}]]
  }
  if {$worst eq ""} {
    error "macro_hold: no $side path away from the macros"
  }
  set elsewhere($side) $worst
}

# Five worst setup paths at SS and hold paths at FF, for worst_paths.py
set paths [file join $::env(WORK_DIR) paths.$mode.$corner.rpt]
set side [expr {$corner eq "ff" ? "min" : "max"}]
report_checks -path_delay $side -sort_by_slack -group_path_count 5 -endpoint_path_count 1 -format full -digits 3 > $paths

set figures [format "hold macro %.1f other %.1f setup into %.1f from %.1f other %.1f under %d of %d at %s" \
  $hold_macro $elsewhere(min) $setup_into $setup_from $elsewhere(max) $under $timed $worst_pin]
puts "macro_hold: $mode $corner: $figures"
set channel [open [file join $::env(WORK_DIR) macro_hold.$mode.$corner.result] w]
puts $channel "inputs: [join [session_inputs $mode $corner]]"
puts $channel "figures: $figures"
close $channel
