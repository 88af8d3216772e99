# ============================================================================
# pin_side.tcl : floorplan case with a request pin on the north edge
# ============================================================================
# expect: FAIL pin_sides

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
place_pin -pin_name req_valid -layer M5 \
  -location [list 5.004 [expr {double([$die yMax]) / $dbu - 0.25}]] -pin_size {0.024 0.5}
