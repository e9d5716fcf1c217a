# Finish of the patched layout

source flow/common.tcl
read_stage 9_repair
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Fill the rows again around the new cells
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Join the fill to the rails. The routed database that the patch started
# from no longer holds the grid's connection rules.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
check_macros
check_supplies

set antennas [check_antennas -report_file $::env(BUILD_DIR)/8_final_antenna.rpt]
if {$antennas} {
  error "finish: $antennas antenna violations"
}

# Count the markers that the two detailed routes left
foreach stage {9_patch 9_repair} {
  set file [open $::env(BUILD_DIR)/${stage}_drc.rpt]
  set text [read $file]
  close $file
  set markers [regexp -all -line {^\s*violation type:} $text]
  if {!$markers && [string trim $text] ne ""} {
    error "finish: ${stage}_drc.rpt holds lines that are no markers"
  }
  if {$markers} {
    error "finish: $markers router markers left by $stage"
  }
}
puts "finish: no router markers left"

# Count the cells as sign-off does: no fill, decap or tap
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match DECAP* [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "finish: %d cells, %.0f um2" $cells $area]

save_stage 8_final
write_verilog -remove_cells [list $::env(TAP_CELL_NAME) FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL] $::env(BUILD_DIR)/8_final.v
