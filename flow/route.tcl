# ============================================================================
# route.tcl : detailed route, antenna check and routed timing
# ============================================================================

source flow/config.tcl
read_stage $::env(STAGE_INPUT) {SS FF}

set stage_dir $::env(STAGE_DIR)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# Signals stay on M2 to M7; M8 and M9 carry only the supply straps.
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer    $top_layer \
  -output_drc           $stage_dir/drc.rpt \
  -verbose 1

check_antennas -report_file $stage_dir/antenna.rpt
check_wiring

# The database is written before extraction, which drops the router's
# patches.
write_stage route

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_clock_slack
report_design_area
foreach corner {SS FF} {
  report_clock_latency -scenes $corner
  report_clock_skew -scenes $corner
  report_clock_skew -hold -scenes $corner
}
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
