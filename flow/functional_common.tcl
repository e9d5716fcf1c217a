# Shared steps of the functional patch

# Legalize the cells that are not in the dictionary of standing cells into
# free sites, with every standing cell locked where it is
proc legalize_around {standing} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $standing [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
