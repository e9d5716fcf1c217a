# Setup and hold of named paths at one corner in one mode, from a routed
# layout and its parasitics. Each line of the path list names a path and its
# ends: NAME -from PINS | -through NETS | -to PINS, with pins and nets
# as instance/pin and net names of the layout (a pin name with * takes
# every pin that it matches). The clock pins listed in
# CLOCK_PINS get their arrivals.

set corner $::env(CORNER)
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DESIGN)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
unset_timing_derate
read_spef $::env(SPEF_FILE)

proc objects {kind names} {
  set found {}
  foreach name $names {
    if {$kind eq "net"} {
      set object [get_nets -quiet $name]
    } else {
      set object [get_pins -quiet $name]
    }
    if {![llength $object] || ([llength $object] != 1 && ![string match {*\**} $name])} {
      error "new paths: no $kind $name"
    }
    lappend found {*}$object
  }
  return $found
}

# A path's slack, or an error when nothing is timed through its ends
proc path_slack {delay arguments} {
  set paths [find_timing_paths -path_delay $delay {*}$arguments -group_path_count 1]
  if {![llength $paths]} {
    return ""
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set channel [open $::env(PATH_LIST)]
set count 0
while {[gets $channel line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string match #* $line]} {
    continue
  }
  set name [lindex $line 0]
  set arguments {}
  foreach {option value} [lrange $line 1 end] {
    switch -- $option {
      -from { lappend arguments -from [objects pin $value] }
      -through { lappend arguments -through [objects net $value] }
      -to { lappend arguments -to [objects pin $value] }
      default { error "new paths: unknown option $option in $line" }
    }
  }
  foreach delay {max min} check {setup hold} {
    set result [path_slack $delay $arguments]
    if {$result eq ""} {
      puts "new paths: $::env(MODE) $corner $check $name UNTIMED"
      continue
    }
    lassign $result slack start end
    puts [format "new paths: %s %s %s %-14s %8.1f ps  %s -> %s" $::env(MODE) $corner $check $name $slack $start $end]
    incr count
  }
}
close $channel
foreach pin [objects pin $::env(CLOCK_PINS)] {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e12 || abs($late) > 1e12} {
    puts [format "new paths: %s %s clock %-40s no arrival" $::env(MODE) $corner [get_full_name $pin]]
    continue
  }
  puts [format "new paths: %s %s clock %-40s %8.1f %8.1f ps" $::env(MODE) $corner [get_full_name $pin] $early $late]
}
puts "new paths: $count checks read"
