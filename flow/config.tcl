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

# Liberty by corner: SS (0.63 V, 100 C) for setup, FF (0.77 V, 0 C) for
# hold. The macros have one view, read at both.
proc corner_libs {corner} {
  global lib_dir macro_masters
  set libs {}
  foreach vt {LVT RVT SLVT} {
    lappend libs \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach macro $macro_masters {
    lappend libs $lib_dir/$macro.lib
  }
  return $libs
}
set slow_libs [corner_libs SS]

set site_name     asap7sc7p5t
set tap_master    TAPCELL_ASAP7_75t_R
set dont_use      {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ* DFFASRHQN* DHL* DLL* ICGx*DC* SDFL*}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set core_utilization  0.62
set core_aspect       2.5
set core_margin       1.08
# The outline frozen with the RTL (doc/spec.rst section 12): the core in um
set core_size         {395.01 152.28}

# Macro row along the north edge. The free ring stands at its west end,
# facing the volume table across a channel.
set east_column_min   6.0
set channel_width     8.0
set pair_gap          2.0
set macro_halo        1.0
set lower_gap         2.0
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

set place_density     0.62
# Width of the west region that holds the zero detector and the first
# pass-through stage (floorplan.tcl), in um
set input_region_width 90.0
set place_pad         1
set port_buffer       BUFx4_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set cts_buffers       {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_root_buffer   BUFx16f_ASAP7_75t_L
set cts_macro_buffer  BUFx8_ASAP7_75t_L
# Feed search for the macro buffers: reach in um, buffer delay in ps and
# wire delay in ps per um, from the first trees
set cts_macro_reach   150.0
set cts_macro_delay   45.0
set cts_macro_wire_delay 0.6
set cts_macro_tolerance 10.0
set cts_macro_tries   6
set cts_max_skew      40.0
set cts_max_slew      60.0
set cts_wire_layer    M5
set hold_margin       5.0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Global routing counts every track: with a share held back on M2 to M4
# the router ended over the reduced capacity on some gcell edges.
set route_layer_adjustment {}
set antenna_diode     {}

# ----------------------------------------------------------------------------
# Routed repair
# ----------------------------------------------------------------------------

# Margins in ps over the layout tool's extracted timing. The sign-off timer,
# on its own extraction and mean clock arrival, read port paths up to 18 ps
# worse than this tool, so the setup margin covers most of that.
set eco_rounds        3
set eco_setup_margin  12.0
set eco_hold_margin   3.0

# ----------------------------------------------------------------------------
# Common steps
# ----------------------------------------------------------------------------

# With corners given, each gets its own Liberty; else the slow one alone.
proc read_kit {{corners {}}} {
  global tech_lef cell_lefs macro_masters lef_dir slow_libs
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach macro $macro_masters {
    read_lef $lef_dir/$macro.lef
  }
  if {[llength $corners] == 0} {
    foreach lib $slow_libs {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

proc set_parasitics {} {
  global platform_dir signal_layers clock_layers
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc read_stage {db_file {corners {}}} {
  global dont_use
  read_kit $corners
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

# Worst and total slack of each clock's path group, setup and hold
proc report_clock_slack {} {
  foreach clock {clk_core clk_noc} {
    foreach delay {max min} {
      set paths [find_timing_paths -path_delay $delay -path_group $clock \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
      set total 0.0
      foreach path $paths {
        set total [expr {$total + [get_property $path slack]}]
      }
      set worst [get_property [find_timing_paths -path_delay $delay -path_group $clock] slack]
      puts [format "%s %s: worst %.1f ps, total %.1f ps, %d ends failing" \
        [expr {$delay eq "max" ? "setup" : "hold"}] $clock $worst $total [llength $paths]]
    }
  }
}
