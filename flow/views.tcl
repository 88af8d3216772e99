# ============================================================================
# views.tcl : parasitics and timing model of the block at one corner
# ============================================================================

source flow/config.tcl

set corner    $::env(VIEWS_CORNER)
set views_dir $::env(VIEWS_DIR)

# Kit, with this corner's Liberty alone
# With several corners loaded, each model gets the slow clock-to-output.
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $lef_dir/$macro.lef
}
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}

# The memory macros have one view for every corner.
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}

read_db $::env(VIEWS_DB)

# Constraints without the input driving cell, which would otherwise be
# counted into every arc of the model.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/${top_name}_$corner.spef

# Extraction alone leaves the timer on unannotated wires, which gave models
# with the clock's insertion delay short by about 100 ps: the SPEF just
# written is read back, so the model sees what the top's SPEF gives.
read_spef $views_dir/${top_name}_$corner.spef
report_parasitic_annotation

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# The model is written without the input drivers, which the top supplies.
# A block that fails its own timing at this corner, judged with the drivers
# that its SDC and the specification's port budgets give, keeps no model.
write_timing_model -library_name ${top_name}_$corner $views_dir/${top_name}_$corner.lib.new
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
report_worst_slack -max
report_worst_slack -min
set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set worst_hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$worst_setup < 0.0 || $worst_hold < 0.0} {
  file delete $views_dir/${top_name}_$corner.lib.new
  error "timing fails at $corner (setup $worst_setup ps, hold $worst_hold ps): no model written"
}
file rename -force $views_dir/${top_name}_$corner.lib.new $views_dir/${top_name}_$corner.lib
