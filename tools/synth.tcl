# ============================================================================
# synth.tcl : gatesyn synthesis of ojai_vmw at the SS corner
# ============================================================================

set top      ojai_vmw
set out_dir  $env(SYNTH_DIR)
set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set lef_dir  $platform/lef

set_thread_count $env(THREADS)

# Libraries: LVT first, since the first sets the units
foreach vt {LVT RVT SLVT} {
  read_liberty -dont_use $env(SYNTH_DONT_USE) [list \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}

# Macros last: their Liberty is in ns and pF
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  read_liberty $lib_dir/$macro.lib
}

read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
read_lef -library $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef -library $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
read_lef -library $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  read_lef -library $lef_dir/$macro.lef
}

# Threshold mix
# SLVT leaks about ten times as much as LVT; a higher price on leakage
# keeps it to the paths that need it and moves slack paths to RVT.
set_layout_estimate -figures [list leak_price $env(SYNTH_LEAK_PRICE)]

# Register rules, before the link
# Registers keep their names and polarity so that the RTL checks and the
# scan swap find every flop of the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay apart in synthesis, so cells count by unit and carry its name.
# The reset synchronizers stay apart too: merged into their readers, their
# test-mode bypass is no longer cut by case analysis.
set_keep_hierarchy -in_place {vmw_front vmw_cache vmw_walk vmw_rsp vmw_axi vmw_zero vmw_pass vmw_reset_sync}

read_rtl -top $top -parameter CONTEXTS=$env(CONTEXTS) {*}$env(SYNTH_RTL)
read_sdc -read_dir $env(SIGNOFF_HOME) $env(SYNTH_SDC)

# Inner stages guide the equivalence check and leave the netlist as it is
synthesize -effort $env(SYNTH_EFFORT) -stages $out_dir/stages

report_results
report_checks -path_count 5
write_netlist -flat -paths $out_dir/$top.v
