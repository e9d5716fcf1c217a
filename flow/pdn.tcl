# tpmi power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Pair the VSS and VDD straps with a gap of 1 um, the least that 1 um wide
# M9 allows, and centre a pair on the register files. Their thin M4 pins
# are fed from the stacks where the straps cross them, and the drop along
# the pins grows with the distance from those stacks to the middle of the
# macro.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pitch $::env(PDN_STRAP_PITCH)
set strap_width 1.0
set pair_gap 1.0
set anchor [expr {[$core xMin] / double($dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set anchor [expr {$centre - ($strap_width + $pair_gap) / 2.0}]
  }
}
set offset [expr {fmod($anchor - [$core xMin] / double($dbu), $pitch)}]

# Rails on M1 and M2, straps on M9 across every column
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $pair_gap -pitch $pitch -offset $offset

# Stack vias from the rails to the M9 straps. The cut pitch keeps the V6 and
# V8 arrays at the spacing that the DRC deck wants. The arrays stop at four
# cuts: nine land on M7 beyond its 0.64 um width limit (M7.W.2), and five
# land on M5 at 0.48 um, an even multiple of its least width (M5.W.3).
set stack_cuts 4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114 -max_columns $stack_cuts

# Add M8 straps over the SRAMs and reach their M4 pins from the M9 straps.
# M8 runs along the rails, so over the rows a strap would cut the other
# net's rails off from M9: it stays where no rows are. The macro grids get a
# margin of their own, because with the instances' keep-outs the core grid
# drops the stacks to the rails beside the macros.
define_pdn_grid -macro -cells fakeram_256x128 -name srams -voltage_domains CORE -halo 0.001
add_pdn_stripe -grid srams -layer M8 -width $strap_width -spacing [expr {$pitch / 2.0 - $strap_width}] \
  -pitch $pitch -offset [expr {$pitch / 4.0}]
add_pdn_connect -grid srams -layers {M4 M9} -cut_pitch 0.114 -max_columns $stack_cuts
add_pdn_connect -grid srams -layers {M8 M9} -cut_pitch 0.114

# Turned SRAMs have their M4 pins along the M9 straps, so reach them from M8
if {[info exists ::env(MACRO_ARRANGEMENT)] && $::env(MACRO_ARRANGEMENT) eq "block"} {
  add_pdn_connect -grid srams -layers {M4 M8} -cut_pitch 0.114 -max_columns $stack_cuts
}

# Reach the register files' M4 pins from the M9 straps alone. An M8 strap
# over them blocks the stacks of the other net across about 5 um of pins.
define_pdn_grid -macro -cells fakeregfile_64x64 -name regfiles -voltage_domains CORE -halo 0.001
add_pdn_connect -grid regfiles -layers {M4 M9} -cut_pitch 0.114 -max_columns $stack_cuts

pdngen
