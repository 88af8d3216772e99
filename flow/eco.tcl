# ============================================================================
# eco.tcl : timing repair rounds on the routed layout
# ============================================================================

source flow/config.tcl
read_stage $::env(STAGE_INPUT) {SS FF}

set stage_dir $::env(STAGE_DIR)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_wire_rc -clock -layer $cts_wire_layer

set extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]
lassign [split $signal_layers -] bottom_layer top_layer
set route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------

extract_parasitics -for_timing {*}$extract_args
puts "eco round 0, period of clk_core [get_property [get_clocks clk_core] period] ps:"
report_clock_slack

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------

# Each round sizes and buffers on the extracted wires, routes the changed
# nets, and extracts again; a round that loses is taken back.
for {set round 1} {$round <= $eco_rounds} {incr round} {
  repair_routed_timing \
    -rounds        1 \
    -setup_margin  $eco_setup_margin \
    -hold_margin   $eco_hold_margin \
    -extract_args  $extract_args \
    -route_args    $route_args
  puts "eco round $round:"
  report_clock_slack
}

# ----------------------------------------------------------------------------
# Checks and save
# ----------------------------------------------------------------------------

# The router's patches are lost to the next extraction, so the database is
# written from a fresh route check.
set markers [finish_route]
puts "router markers left: $markers"
check_wiring
check_placement -verbose
report_design_area
write_stage eco

extract_parasitics -for_timing {*}$extract_args
puts "eco result:"
report_clock_slack
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
