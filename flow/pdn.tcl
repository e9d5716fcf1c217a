# tpmi power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Line the straps up with the register files, which are narrower than the
# pitch: each of them then has a VDD and a VSS strap across its M4 pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pitch $::env(PDN_STRAP_PITCH)
set strap_width 1.0
set gap [expr {$pitch / 2.0 - $strap_width}]
set anchor [expr {[$core xMin] / double($dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    set anchor [expr {[[$inst getBBox] xMin] / double($dbu) + 0.5}]
  }
}
set offset [expr {fmod($anchor - [$core xMin] / double($dbu), $pitch)}]

# Rails on M1 and M2, straps on M9 across every column
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $gap -pitch $pitch -offset $offset

# Stacked vias from the rails to the M9 straps. The cut pitches keep the V6
# and V8 arrays at the spacing that the DRC deck wants.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114

# M8 straps over the SRAMs and register files, and their M4 pins reached
# from the M9 straps. M8 runs along the rails, so over the rows a strap
# would cut the other net's rails off from M9: it stays where no rows are.
# The macro grids get a margin of their own, because by default they take
# the instances' keep-outs, and those of the abutting SRAMs overlap: the
# grids then clash and drop the stacks of one net.
define_pdn_grid -macro -cells {fakeram_256x128 fakeregfile_64x64} -name macros -voltage_domains CORE -halo 0.001
add_pdn_stripe -grid macros -layer M8 -width $strap_width -spacing $gap -pitch $pitch -offset [expr {$pitch / 4.0}]
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch 0.114
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch 0.114

pdngen
