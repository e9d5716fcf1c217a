# tpmi hand-off views, one corner a session

source flow/common.tcl
source flow/corners.tcl
set corner $::env(CORNER)
set views $::env(BUILD_DIR)/views
file mkdir $views

# Time the views without the ports' driving cell
set sdc [constraints_without_drivers $::env(FUNC_SDC) $views/tpmi_views.sdc]

# Read the layout at this corner alone. With several corners loaded, a fast
# view would get the slow clock-to-output.
read_corners [list $corner]
read_db $::env(BUILD_DIR)/8_final.odb
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]

# Read the extracted wires. ASAP7 has one set of extraction rules, so every
# corner's SPEF holds the same parasitics.
file copy -force $::env(BUILD_DIR)/8_final.spef $views/tpmi_$corner.spef
read_spef $views/tpmi_$corner.spef

# Liberty of the block at this corner, timed as sign-off times the layout.
# The router's settings for that come from VIEW_TIMING_TCL.
if {[info exists ::env(VIEW_TIMING_TCL)] && $::env(VIEW_TIMING_TCL) ne ""} {
  source $::env(VIEW_TIMING_TCL)
}
write_timing_model -library_name tpmi_$corner -cell_name tpmi $views/tpmi_$corner.lib
puts "views: wrote tpmi_$corner.lib and tpmi_$corner.spef"

# The abstract, netlist and constraints do not change with the corner. The
# constraints are written as the session holds them, with the tree's
# reference pins resolved.
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/tpmi.lef
  write_verilog -remove_cells [list $::env(TAP_CELL_NAME) FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL] $views/tpmi.v
  write_sdc $views/tpmi.sdc
  puts "views: wrote tpmi.lef, tpmi.v and tpmi.sdc"
}

# Time the corner with the ports' driving cells, as sign-off does
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set report $views/tpmi_${corner}_timing.txt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded >> $report
puts [format "views: %s setup %.1f ps, TNS %.1f ps, hold %.1f ps" $corner [worst_slack max] [total_slack max] [worst_slack min]]
report_clock_tree [list $corner]
