# Netlist of a layout DEF for gate-level simulation

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Leave out taps, fillers and decaps, which have no signal pins
set empty {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals [lmap mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set mterm
    }]
    if {![llength $signals]} {
      lappend empty [$master getName]
    }
  }
}
write_verilog -remove_cells $empty $::env(NETLIST_OUT)
puts "netlist: wrote $::env(NETLIST_OUT) without [llength $empty] masters that have no signal pins"
