# Power of one activity window

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design tpmi
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

# Stop on a loaded net without parasitics, the sign of another layout's SPEF
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set listing [lindex [regexp -inline {unannotated drivers\.\n(.*?)(?:\nFound|$)} $annotation] 1]
set loaded 0
foreach name [split [string trim $listing] "\n"] {
  set name [string trim $name]
  set pin [get_pins -quiet $name]
  set net [expr {$pin ne "" ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr loaded
  }
}
if {$loaded > 0} {
  error "window_power: $loaded drivers of loaded nets have no parasitics in $::env(SPEF_FILE)"
}

# Annotate the window's activity
read_saif -scope $::env(SAIF_SCOPE) $::env(SAIF_FILE)
report_activity_annotation

# Report by group, and the figure for the script
report_power -digits 6
with_output_to_variable report { report_power -digits 9 }
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $report -> internal switching leakage total]} {
    error "window_power: no $group row in the power report"
  }
  puts "window_power: $group $total"
}
