# ============================================================================
# slvt_share.tcl : layout case with a third of the cells in SLVT
# ============================================================================
# expect: FAIL slvt_share

set index 0
foreach inst [[ord::get_db_block] getInsts] {
  # Port buffers on a placed layout are held and keep their masters.
  if {[$inst isDoNotTouch]} continue
  set name [[$inst getMaster] getName]
  if {[incr index] % 3 == 0 && [regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL fast]} {
    set master [[ord::get_db] findMaster $fast]
    if {$master ne "NULL"} {
      $inst swapMaster $master
    }
  }
}
