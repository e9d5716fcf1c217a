# Clock arrivals of the spare flops against the registers of the unit
# whose gate clocks them, at one corner, from the extracted layout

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

# The unit of each cluster, from the spare list
set units [dict create]
set channel [open $::env(SPARES)]
while {[gets $channel line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line cluster x y unit
  dict set units $cluster $unit
}
close $channel
if {![dict size $units]} {
  error "unit arrivals: no cluster in $::env(SPARES)"
}
set names [lsort -unique [dict values $units]]

# Latest arrival at each register clock pin, by unit and by spare or not
set spans [dict create]
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[string match ICG* [get_property $cell ref_name]]} {
    continue
  }
  set name [get_full_name $cell]
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq ""} {
    error "unit arrivals: no arrival at [get_full_name $pin]"
  }
  if {[regexp {^(spare_c[0-9]+)_} $name -> cluster]} {
    set key [list [dict get $units $cluster] spares]
  } else {
    set unit ""
    foreach candidate $names {
      if {[string first $candidate. $name] == 0} {
        set unit $candidate
        break
      }
    }
    if {$unit eq ""} {
      continue
    }
    set key [list $unit registers]
  }
  if {![dict exists $spans $key]} {
    dict set spans $key [list $arrival $arrival 0]
  }
  lassign [dict get $spans $key] low high count
  dict set spans $key [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}] [incr count]]
}

# A unit's spares must arrive within the span of its registers
set outside 0
foreach unit $names {
  foreach kind {registers spares} {
    if {![dict exists $spans [list $unit $kind]]} {
      error "unit arrivals: no $kind of $unit"
    }
  }
  lassign [dict get $spans [list $unit registers]] low high count
  lassign [dict get $spans [list $unit spares]] spare_low spare_high spares
  set within [expr {$spare_low >= $low && $spare_high <= $high}]
  if {!$within} {
    incr outside
  }
  puts [format "unit arrivals: %s %-16s %4d spares %6.1f to %6.1f ps, %5d registers %6.1f to %6.1f ps%s" \
    $corner $unit $spares $spare_low $spare_high $count $low $high [expr {$within ? "" : ", OUTSIDE"}]]
}
puts "unit arrivals: $corner: spares of $outside of [llength $names] units outside their registers' span"
