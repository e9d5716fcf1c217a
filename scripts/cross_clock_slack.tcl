# Slack between the two clocks, in a sign-off timing session
# STA_SCRIPT is the session script that sign-off wrote for one mode and
# corner; it is run as it stands, and the paths launched by one clock and
# captured by the other are then read in the same session.

source $::env(STA_SCRIPT)

set label $::env(LABEL)
set found 0
foreach {from to} {axi_clk core_clk core_clk axi_clk} {
  foreach delay {max min} check {setup hold} {
    set paths [find_timing_paths -path_delay $delay -from [get_clocks $from] -to [get_clocks $to] \
      -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      puts "cross clock: $label $from -> $to $check UNTIMED"
      continue
    }
    set worst [lindex $paths 0]
    set slack [expr {[get_property $worst slack] * 1000.0}]
    set endpoints [llength [lsort -unique [lmap path $paths {get_full_name [get_property $path endpoint]}]]]
    puts [format "cross clock: %s %s -> %s %s %8.1f ps over %d endpoints, worst %s -> %s" $label $from $to $check \
      $slack $endpoints [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
    incr found
  }
}
puts "cross clock: $label $found of 4 checks read"
