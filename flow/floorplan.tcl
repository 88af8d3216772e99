# ============================================================================
# floorplan.tcl : outline, macros, pins, taps, power grid and scan flops
# ============================================================================

source flow/config.tcl

read_kit
read_verilog $::env(SYNTH_NETLIST)
link_design $top_name
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline from the synthesized area
# ----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} break
}
set site_w    [expr {double([$site getWidth]) / $dbu}]
set row_h     [expr {double([$site getHeight]) / $dbu}]

set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set core_h    [expr {sqrt($core_area / $core_aspect)}]
set core_w    [expr {$core_area / $core_h}]

# Macro row width: free ring and volume table as a facing pair, eight
# facing pairs of cache ways, east column
set big_w     [expr {double([[[ord::get_db] findMaster fakeram_256x128] getWidth]) / $dbu}]
set ring_w    [expr {double([[[ord::get_db] findMaster fakeram_256x64] getWidth]) / $dbu}]
set row_need  [expr {$ring_w + 17 * $big_w + 9 * $channel_width + 8 * $pair_gap + $east_column_min}]

# The row sets the width where the area alone gives less; the height then
# comes from the area, so the utilization stays as planned.
if {$core_w < $row_need} {
  set core_w $row_need
  set core_h [expr {$core_area / $core_w}]
}

# Even row count, so the rails at both core edges are of one net
set core_w    [expr {$site_w * ceil($core_w / $site_w - 1e-6)}]
set core_h    [expr {2 * $row_h * ceil($core_h / $row_h / 2 - 1e-6)}]

puts [format "outline from the area: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, aspect %.2f:1, row %.2f um" \
  $cell_area $macro_area $core_w $core_h [expr {$core_w / $core_h}] $row_need]

# The outline stays as frozen with the RTL; later changes fill it further.
lassign $core_size core_w core_h
if {$core_w < $row_need} {
  error "the frozen core of $core_w um is narrower than the macro row of $row_need um"
}
puts [format "outline: core %.2f x %.2f um as frozen, %.1f%% utilization" \
  $core_w $core_h [expr {100 * ($cell_area + $macro_area) / ($core_w * $core_h)}]]

set die_w [expr {$core_w + 2 * $core_margin}]
set die_h [expr {$core_h + 2 * $core_margin}]
initialize_floorplan \
  -die_area  [list 0 0 $die_w $die_h] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_w}] [expr {$core_margin + $core_h}]] \
  -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# Scan flops take the place of plain ones before timing is read
source flow/scan_swap.tcl

read_sdc $::env(FLOW_SDC)
set_parasitics

# ----------------------------------------------------------------------------
# Macros, pins, taps, power grid
# ----------------------------------------------------------------------------

source flow/macros.tcl
source flow/pins.tcl

tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# Short rows beside macros
# tapcell leaves row pieces under about 14 um without a tap: give each one
# a tap at its west end.
set tapped {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    dict lappend tapped [[$inst getBBox] yMin] [[$inst getBBox] xMin]
  }
}
set tap_cell   [[ord::get_db] findMaster $tap_master]
set short_taps 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y   [$box yMin]
  set has_tap 0
  if {[dict exists $tapped $y]} {
    foreach x [dict get $tapped $y] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set has_tap 1
        break
      }
    }
  }
  if {$has_tap} continue
  set tap [odb::dbInst_create $block $tap_cell "TAP_SHORT_$short_taps"]
  $tap setOrient [$row getOrient]
  $tap setLocation [$box xMin] $y
  $tap setPlacementStatus LOCKED
  incr short_taps
}
puts "taps added in short rows: $short_taps"

source flow/pdn.tcl

# ----------------------------------------------------------------------------
# Region of the write-data input
# ----------------------------------------------------------------------------

# The first pass-through stage and the zero detector that reads it stay at the
# west end, beside the pt_in pins, below the macro row. Left free, the placer
# drew them to the east with the output stage, and the 576 input paths then
# crossed the die within their budget of 45% of the cycle.
set core [$block getCoreArea]
set macro_bottom [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_bottom [expr {min($macro_bottom, [[$inst getBBox] yMin])}]
  }
}
set input_region [odb::dbRegion_create $block pass_input]
# Its top stays below the mouths of the macro channels (flow/macros.tcl),
# where the pins of the free ring and the volume table leave for the logic.
set region_top [expr {$macro_bottom - round($mouth_depth * $dbu)}]
odb::dbBox_create $input_region [$core xMin] [$core yMin] \
  [expr {[$core xMin] + round($input_region_width * $dbu)}] $region_top
set region_cells 0
set region_area  0.0
foreach inst [$block getInsts] {
  if {[string match u_zero.* [$inst getName]] || [string match u_pass.st1_* [$inst getName]]} {
    $input_region addInst $inst
    set master [$inst getMaster]
    set region_area [expr {$region_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr region_cells
  }
}
puts [format "input region: %d cells, %.0f um2, %.0f%% of %.1f x %.1f um" $region_cells $region_area \
  [expr {100 * $region_area / ($input_region_width * ($region_top - [$core yMin]) / $dbu)}] \
  $input_region_width [expr {($region_top - [$core yMin]) / double($dbu)}]]

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

report_design_area
write_stage floorplan
