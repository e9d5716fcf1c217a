# tpmi finish

source flow/common.tcl
read_stage 7_eco
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Fill every gap in the rows. Filler cells carry only the rails, so they go
# in after routing.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
check_macros
check_supplies

# ASAP7 has no antenna rules, so this finds nothing today
set antennas [check_antennas -report_file $::env(BUILD_DIR)/8_final_antenna.rpt]
if {$antennas} {
  error "finish: $antennas antenna violations"
}

# Count the markers that the last detailed route left
set file [open $::env(BUILD_DIR)/7_eco_drc.rpt]
set text [read $file]
close $file
set markers [regexp -all -line {^\s*violation type:} $text]
if {!$markers && [string trim $text] ne ""} {
  error "finish: 7_eco_drc.rpt holds lines that are no markers"
}
if {$markers} {
  error "finish: $markers router markers left"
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

# Write the layout and its netlist
save_stage 8_final
write_verilog -remove_cells [list $::env(TAP_CELL_NAME) FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL] $::env(BUILD_DIR)/8_final.v
