# ============================================================================
# macro_orientation.tcl : floorplan case with a cache way turned away
# ============================================================================
# expect: FAIL macro_orientation

foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_cache?u_bank0_way0?u_macro [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
  }
}
