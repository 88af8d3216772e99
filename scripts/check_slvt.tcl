# ============================================================================
# check_slvt.tcl : SLVT share of the cells on a saved layout
# ============================================================================

source flow/config.tcl
source scripts/cells.tcl
read_kit
read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}

set counts [count_cells]
dict with counts {}
if {$cells == 0} {
  puts "FAIL slvt_share: no cells in $::env(CHECK_DB)"
  exit 1
}

set share  [expr {double($slvt) / $cells}]
set detail [format "%d of %d cells (%.2f%%), limit %.0f%%, in %s" \
  $slvt $cells [expr {100 * $share}] [expr {100 * $slvt_limit}] $::env(CHECK_DB)]
if {$share > $slvt_limit} {
  puts "FAIL slvt_share: $detail"
  exit 1
}
puts "PASS slvt_share: $detail"
