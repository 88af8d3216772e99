# ============================================================================
# cells.tcl : cell, SLVT and area counts of the open layout
# ============================================================================

# The requirements allow SLVT on at most this share of the cells.
set slvt_limit 0.28

# Macros count by area alone. Taps, end caps, filler and decap (the kit's
# spacer class) add to the cell area but are not counted as cells, so the
# figures compare with synthesis's cell count and filler never dilutes the
# SLVT share.
proc count_cells {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set cell_area  0.0
  set macro_area 0.0
  set cells      0
  set slvt       0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE CORE_SPACER}} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [dict create cells $cells slvt $slvt cell_area $cell_area macro_area $macro_area]
}
