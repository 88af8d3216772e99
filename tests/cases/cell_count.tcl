# ============================================================================
# cell_count.tcl : floorplan case above the cell ceiling
# ============================================================================
# expect: FAIL cell_count

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
for {set index 0} {$index < 80000} {incr index} {
  odb::dbInst_create $block $master "extra_$index"
}
