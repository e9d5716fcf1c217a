# Setup endpoints of a layout stage

source flow/common.tcl
source flow/corners.tcl
set stage $::env(STAGE)
set work $::env(WORK_DIR)
file mkdir $work

# Read the stage at SS, behind its tree once it has one
read_corners ss
read_db $::env(BUILD_DIR)/$stage.odb
set clocked [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
if {$clocked} {
  set ::clock_tree_built 1
}
read_constraints $::env(FUNC_SDC)
if {$clocked} {
  set_propagated_clock [all_clocks]
}
# Extracted parasitics where a SPEF is named, else placement's estimate
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "extracted parasitics from $::env(SPEF)"
} else {
  estimate_parasitics -placement
  set parasitics "placement parasitics"
}
puts "stage timing: $stage read at SS, clocks [expr {$clocked ? "propagated" : "ideal"}], $parasitics"

# Write every setup endpoint up to SLACK_MAX (ps; failing ones by default)
# and the worst paths
set slack_max [expr {[info exists ::env(SLACK_MAX)] && $::env(SLACK_MAX) ne "" ? $::env(SLACK_MAX) : 0}]
report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -slack_max $slack_max -format end > $work/endpoints.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -format full > $work/paths.txt
report_wns > $work/summary.txt
report_tns >> $work/summary.txt
puts "stage timing: wrote endpoints.txt, paths.txt and summary.txt in $work"
