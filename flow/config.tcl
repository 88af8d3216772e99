# ============================================================================
# config.tcl : layout settings of ojai_vmw, by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

set top_name      ojai_vmw
set platform_dir  $::env(FLOW_HOME)/platforms/asap7
set lib_dir       $platform_dir/lib/NLDM
set lef_dir       $platform_dir/lef

set tech_lef      $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs     [list \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_128x64}

# Slow corner: SS, 0.63 V, 100 C
set slow_libs {}
foreach vt {LVT RVT SLVT} {
  lappend slow_libs \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $macro_masters {
  lappend slow_libs $lib_dir/$macro.lib
}

set site_name     asap7sc7p5t
set tap_master    TAPCELL_ASAP7_75t_R
set dont_use      {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ* DFFASRHQN* DHL* DLL* ICGx*DC* SDFL*}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set core_utilization  0.62
set core_aspect       2.5
set core_margin       1.08

# Macro row along the north edge
set west_column       12.0
set east_column_min   12.0
set channel_width     8.0
set pair_gap          2.0
set macro_halo        1.0
set mouth_depth       6.0

# Taps: the kit's rule is 30 um from any cell to a tap
set tap_distance      25.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_layers(west)  {M4 M6}
set pin_layers(east)  {M4 M6}
set pin_layers(north) {M5}
set pin_layers(south) {M3 M5}
set pin_length        0.5
set pin_lane          5.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# Strap widths and pitches in um, derived in doc/floorplan.rst
set pdn(M5)           {0.120 5.4}
set pdn(M6)           {0.544 10.8}
set pdn(M7)           {0.544 21.6}
set pdn(M8)           {1.600 10.8}
set pdn(M9)           {1.600 21.6}
set pdn_cut_pitch(M6) 0.078
set pdn_cut_pitch(M8) 0.114

# ----------------------------------------------------------------------------
# Routing and parasitics
# ----------------------------------------------------------------------------

set signal_layers     M2-M7
set clock_layers      M4-M7

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chains       16
set scan_noc_chains   1
set scan_buffer       BUFx4_ASAP7_75t_R
set scan_inverter     INVx1_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density     0.70
set place_pad         1

# ----------------------------------------------------------------------------
# Common steps
# ----------------------------------------------------------------------------

proc read_kit {} {
  global tech_lef cell_lefs macro_masters lef_dir slow_libs
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach macro $macro_masters {
    read_lef $lef_dir/$macro.lef
  }
  foreach lib $slow_libs {
    read_liberty $lib
  }
}

proc set_parasitics {} {
  global platform_dir signal_layers clock_layers
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc read_stage {db_file} {
  global dont_use
  read_kit
  read_db $db_file
  read_sdc $::env(FLOW_SDC)
  set_parasitics
  set_dont_use $dont_use
}

proc write_stage {name} {
  set dir $::env(STAGE_DIR)
  write_db  $dir/$name.odb
  write_def $dir/$name.def
  write_verilog $dir/$name.v
}
