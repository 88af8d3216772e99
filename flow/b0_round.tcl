# ============================================================================
# b0_round.tcl : one timing ECO round of revision B0 on a routed database
# ============================================================================

# Revision B0 raises clk_core from 1.08 to 1.12 GHz on A0's routed layout.
# The requirements freeze the RTL, floorplan, macros, pins, power grid and
# clock tree for this ECO, so a round may only resize cells, change their
# threshold voltage and add or move a few buffers in the data paths. Each
# round reads the previous round's database (round 1 reads A0's repaired
# layout) and writes its own; the Makefile counts its changes against the
# round limits and the equivalence check proves its netlist against the RTL.

source flow/config.tcl
read_stage $::env(STAGE_INPUT) {SS FF}

set stage_dir $::env(STAGE_DIR)
set round     $::env(ECO_ROUND)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_wire_rc -clock -layer $cts_wire_layer

set extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]
lassign [split $signal_layers -] bottom_layer top_layer
set route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]

# ----------------------------------------------------------------------------
# Frozen clock tree
# ----------------------------------------------------------------------------

# The clock nets are those that the tree builder and A0's leaf splits marked
# as clock nets; the tree's cells are the instances that drive them (root,
# trunk and leaf buffers, and the clock gates). All are held as they are:
# repair may neither size nor buffer them. The registers and macros that
# the nets reach keep their clock pins; a register may still be resized.
set block [ord::get_db_block]
set clock_nets {}
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  lappend clock_nets [$net getName]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend clock_cells [[$iterm getInst] getName]
    }
  }
}
set clock_cells [lsort -unique $clock_cells]
if {[llength $clock_nets] == 0 || [llength $clock_cells] == 0} {
  error "no clock nets or clock-tree cells found: the tree cannot be held"
}
set_dont_touch [get_cells $clock_cells]
set_dont_touch [get_nets $clock_nets]
puts "clock tree held: [llength $clock_nets] nets, [llength $clock_cells] cells"

# Masters of the tree's cells at the start, compared at the end
set tree_masters {}
foreach name $clock_cells {
  set inst [$block findInst $name]
  lappend tree_masters [list $name [[$inst getMaster] getName] [$inst getLocation]]
}

# ----------------------------------------------------------------------------
# Round
# ----------------------------------------------------------------------------

extract_parasitics -for_timing {*}$extract_args
puts "eco round $round start, period of clk_core [get_property [get_clocks clk_core] period] ps:"
report_clock_slack

repair_routed_timing \
  -rounds        1 \
  -setup_margin  $eco_setup_margin \
  -hold_margin   $eco_hold_margin \
  -extract_args  $extract_args \
  -route_args    $route_args

# The router's patches are lost to the next extraction, so the database is
# written from a fresh route check.
set markers [finish_route]
puts "router markers left: $markers"
check_wiring
check_placement -verbose

# The tree must be as it was
set changed {}
foreach entry $tree_masters {
  lassign $entry name master location
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location} {
    lappend changed $name
  }
}
if {[llength $changed] > 0} {
  error "[llength $changed] clock-tree cells changed in round $round, such as [lrange $changed 0 4]"
}
puts "clock-tree cells unchanged: [llength $tree_masters]"

report_design_area
write_stage eco$round

# The result takes the form of A0's repair log, which the layout check reads.
extract_parasitics -for_timing {*}$extract_args
puts "eco round $round end, period of clk_core [get_property [get_clocks clk_core] period] ps"
puts "eco result:"
report_clock_slack
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
