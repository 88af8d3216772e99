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
