# ============================================================================
# place.tcl : global placement, scan stitch, repair and legal placement
# ============================================================================

source flow/config.tcl
read_stage $::env(STAGE_INPUT)

set stage_dir $::env(STAGE_DIR)

# ----------------------------------------------------------------------------
# Global placement and scan chains
# ----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place_density -pad_left $place_pad -pad_right $place_pad

source flow/scan_stitch.tcl

# The chains and the enable tree are new: place them among the rest
global_placement -incremental -timing_driven -routability_driven -density $place_density -pad_left $place_pad -pad_right $place_pad

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every port but the clocks meets one buffer beside its pin. buffer_ports
# leaves out ports under case analysis and those that scan stitching
# rewired, so the ports are taken one by one. Timing repair removed some
# such buffers on critical inputs, so they are kept as they are.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK}} continue
  if {[$bterm getName] in {clk_core clk_noc}} continue
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue
  set box [$bterm getBBox]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
  set buffer [insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] \
    -location [list $x $y] -buffer_name port_buffer -net_name port_net]
  set_dont_touch $buffer
  incr port_buffers
}
puts "port buffers: $port_buffers"

# ----------------------------------------------------------------------------
# Repair and legal placement
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design

# SLVT only where LVT and RVT cannot close a path
set_dont_use {*_ASAP7_75t_SL}
repair_timing -setup
unset_dont_use {*_ASAP7_75t_SL}
set_dont_use $dont_use
repair_timing -setup

detailed_placement
improve_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area

report_clock_slack
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 1 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Congestion at a trial global route
global_route -congestion_report_file $stage_dir/congestion.rpt -allow_congestion
report_wire_length -net * -summary
check_routability -report_file $stage_dir/routability.rpt

write_stage place
