# Scan flop swap

source flow/common.tcl
read_stage 2_floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  error "scan: no scan_en net"
}

# Replace each flop by the scan flop of the same drive and threshold, under
# the same name. The masters differ in pins, so the instance is made anew
# and its D, CLK and QN nets carried over.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([0-9])_(.*)$} [[$inst getMaster] getName] -> drive flavour]} {
    continue
  }
  set twin [$db findMaster SDFHx${drive}_$flavour]
  if {$twin eq "NULL"} {
    error "scan: no scan twin for [[$inst getMaster] getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_en
  incr swapped
}
puts "scan: swapped $swapped flops"

# Find every flop that has no scan twin
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
    puts "scan: $master [$inst getName] has no scan twin"
    incr plain
  }
}
if {$plain} {
  error "scan: $plain registers can't be swapped"
}

# Open every clock gate in shift: synthesis ties the test pin of the gates
# that it adds low, so move each of them onto scan_en.
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm SE]
  set net [$pin getNet]
  if {$net eq $scan_en} {
    continue
  }
  $pin disconnect
  $pin connect $scan_en
  incr moved
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set tie [[lindex [$net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}
puts "scan: moved the test pins of $moved clock gates onto scan_en"

global_connect

# The SI pins stay open until the chains are stitched after placement, so
# check_setup waits for that stage.
save_stage 3_scan
