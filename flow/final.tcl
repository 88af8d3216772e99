# ============================================================================
# final.tcl : filler, supply connections and the final layout files
# ============================================================================

source flow/config.tcl
read_kit
read_db $::env(STAGE_INPUT)

set stage_dir $::env(STAGE_DIR)
set block     [ord::get_db_block]

# ----------------------------------------------------------------------------
# Filler
# ----------------------------------------------------------------------------

# Decap where a gap takes one, plain filler in the rest, so every row is
# filled from end to end. Each threshold flavour needs its own, since a gap
# takes the implant of the cells beside it.
set fill_masters {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_masters

set fill_count 0
set decap_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $fill_masters} continue
  if {[string match DECAP* $master]} {
    incr decap_count
  } else {
    incr fill_count
  }
}
puts "filler: $decap_count decap cells, $fill_count filler cells"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

global_connect

set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      lappend unconnected [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $unconnected] > 0} {
  error "[llength $unconnected] supply pins are not connected, such as [lrange $unconnected 0 4]"
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_placement -verbose
report_design_area

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

# The netlist leaves out filler and decap cells, which have no function.
write_db  $stage_dir/final.odb
write_def $stage_dir/$top_name.def
write_verilog -remove_cells $fill_masters $stage_dir/$top_name.v
