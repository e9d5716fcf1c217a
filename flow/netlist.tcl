# Netlist of a stage for the equivalence proof

source flow/common.tcl
read_platform
read_db $::env(BUILD_DIR)/$::env(STAGE).odb

# Take the scan outputs off, since the RTL ties them low. Placement keeps
# their nets from repair, which also bars taking the ports off.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    [$bterm getNet] setDoNotTouch 0
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells [list $::env(TAP_CELL_NAME)] $::env(NETLIST_OUT)
puts "netlist: wrote $::env(NETLIST_OUT)"
