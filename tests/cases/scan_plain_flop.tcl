# ============================================================================
# scan_plain_flop.tcl : floorplan case with a flop left without scan
# ============================================================================
# expect: FAIL scan_chains

odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R] plain_flop
