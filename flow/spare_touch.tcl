# Keep every spare cell and the clusters' tie nets out of repair,
# resizing and the hold ECO
set touched 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr touched
  }
}
foreach net [[ord::get_db_block] getNets] {
  if {[regexp {^spare_c[0-9]+_(lo|hi)$} [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "spares: $touched spare cells kept from repair"
