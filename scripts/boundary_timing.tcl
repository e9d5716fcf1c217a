# Boundary arcs of a flat netlist or of its timing view

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
  error "boundary_timing: the time unit is not 1 ps"
}

# Take the derates of the constraints on both designs, as a top reads the
# view under its own derates. They scale the view's clock-to-output arcs and
# leave its setup and hold arcs, which hold the derated paths inside. Only
# the derate lines are run, since the port delays of the constraints hang on
# reference pins that can't be unset.
if {[info exists ::env(SDC_FILE)] && $::env(SDC_FILE) ne ""} {
  set channel [open $::env(SDC_FILE)]
  set derates [regexp -all -inline -line {^\s*set_timing_derate\s.*$} [read $channel]]
  close $channel
  if {![llength $derates]} {
    error "boundary_timing: no derates in $::env(SDC_FILE)"
  }
  foreach line $derates {
    eval $line
  }
  puts "boundary_timing: [llength $derates] derates from $::env(SDC_FILE)"
}

# Propagate the clocks, through the flat tree or through the view's tree arcs
set periods [dict create {*}$::env(PERIODS)]
dict for {clock period} $periods {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
set_clock_uncertainty 0 [all_clocks]
if {$::env(MODE) eq "flat"} {
  read_spef $::env(SPEF_FILE)
}
foreach port $::env(CASE_ZERO) {
  set_case_analysis 0 [get_ports $port]
}
set_input_transition $::env(INPUT_SLEW) [all_inputs]
set_load $::env(OUTPUT_LOAD) [all_outputs]

# Read the arcs
set arcs {}
set channel [open $::env(ARCS_FILE)]
while {[gets $channel line] >= 0} {
  lassign $line kind pin clock
  if {[get_ports -quiet $pin] eq ""} {
    error "boundary_timing: no port $pin"
  }
  dict lappend arcs $clock [list $kind $pin]
}
close $channel

# Measure the arcs of one clock at a time, with every port at that clock's
# edge, from the worst path of each kind
set count 0
dict for {clock group} $arcs {
  set period [dict get $periods $clock]
  unset_input_delay [all_inputs]
  unset_output_delay [all_outputs]
  foreach arc $group {
    lassign $arc kind pin
    if {$kind eq "clock_to_output"} {
      set_output_delay 0 -clock $clock [get_ports $pin]
    } else {
      set_input_delay 0 -clock $clock [get_ports $pin]
    }
  }
  foreach arc $group {
    lassign $arc kind pin
    switch $kind {
      setup {
        set ends [find_timing_paths -from [get_ports $pin] -to [get_clocks $clock] -path_delay max]
      }
      hold {
        set ends [find_timing_paths -from [get_ports $pin] -to [get_clocks $clock] -path_delay min]
      }
      clock_to_output {
        set ends [find_timing_paths -from [get_clocks $clock] -to [get_ports $pin] -path_delay max]
      }
    }
    incr count
    if {![llength $ends]} {
      puts "arc $kind $pin $clock none"
      continue
    }
    set slack [get_property [lindex $ends 0] slack]
    set value [expr {$kind eq "hold" ? -$slack : $period - $slack}]
    puts [format "arc %s %s %s %.3f" $kind $pin $clock $value]
  }
}
puts "boundary_timing: $count arcs measured"
