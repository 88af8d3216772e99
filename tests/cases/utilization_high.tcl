# ============================================================================
# utilization_high.tcl : floorplan case with too many cells for the core
# ============================================================================
# expect: FAIL utilization

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster DECAPx10_ASAP7_75t_R]
for {set index 0} {$index < 20000} {incr index} {
  odb::dbInst_create $block $master "extra_$index"
}
