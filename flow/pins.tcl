# ============================================================================
# pins.tcl : ports by edge, and a check against macro obstructions
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_w [expr {double([$die xMax]) / $dbu}]
set die_h [expr {double([$die yMax]) / $dbu}]

# ----------------------------------------------------------------------------
# Ports by edge
# ----------------------------------------------------------------------------

set edge_patterns {
  west  {req_* pt_in_*}
  east  {rsp_* pt_out_*}
  south {axi_*}
  north {clk_* rst_* scan_* test_mode}
}

set ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set edge ""
  dict for {side patterns} $edge_patterns {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set edge $side
      }
    }
  }
  if {$edge eq ""} {
    error "port $name has no edge"
  }
  dict lappend ports $edge $name
}

proc bit_order {names} {
  lsort -dictionary $names
}

proc matching {names pattern} {
  bit_order [lsearch -all -inline -glob $names $pattern]
}

# ----------------------------------------------------------------------------
# North: clocks, resets and test, on M5
# ----------------------------------------------------------------------------

# Each chain's scan input and output stand together, chain 0 at the west
# end; clocks, resets and test controls sit in the middle.
set north_names [dict get $ports north]
set controls    {}
foreach name [bit_order $north_names] {
  if {![string match scan_in* $name] && ![string match scan_out* $name]} {
    lappend controls $name
  }
}
set north_order {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  if {$chain == $scan_chains / 2} {
    lappend north_order {*}$controls
  }
  lappend north_order "scan_in\[$chain\]" "scan_out\[$chain\]"
}
if {[lsort $north_order] ne [lsort $north_names]} {
  error "north ports differ from the plan: $north_names"
}

set north_layer [lindex $pin_layers(north) 0]
set tech_layer  [[ord::get_db_tech] findLayer $north_layer]
set grid_x      [[$block findTrackGrid $tech_layer] getGridX]
set track_x0    [expr {double([lindex $grid_x 0]) / $dbu}]
set track_pitch [expr {double([lindex $grid_x 1] - [lindex $grid_x 0]) / $dbu}]
set pin_width   [expr {double([$tech_layer getWidth]) / $dbu}]
set north_step  [expr {$die_w * 0.8 / [llength $north_order]}]
set north_step  [expr {$track_pitch * round($north_step / $track_pitch)}]
set x           [expr {$die_w / 2 - $north_step * ([llength $north_order] - 1) / 2.0}]
set x           [expr {$track_x0 + $track_pitch * round(($x - $track_x0) / $track_pitch)}]
foreach name $north_order {
  place_pin -pin_name $name -layer $north_layer \
    -location [list $x [expr {$die_h - $pin_length / 2}]] \
    -pin_size [list $pin_width $pin_length]
  set x [expr {$x + $north_step}]
}

# ----------------------------------------------------------------------------
# West, east and south
# ----------------------------------------------------------------------------

# Requests and responses enter beside the macro row's west and east ends;
# the pass-through bus takes the lower part of both edges.
# The macro row's south edge: the lowest of the macros that reach the north
# edge of the core
set core_top    [[$block getCoreArea] yMax]
set macro_row_y [expr {double([$die yMax]) / $dbu}]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box yMax] > $core_top - $dbu} {
    set macro_row_y [expr {min($macro_row_y, double([$box yMin]) / $dbu)}]
  }
}

# The free ring stands in the row's west corner; requests enter below it.
set core_x0     [[$block getCoreArea] xMin]
set west_top    [expr {double([$die yMax]) / $dbu}]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box xMin] < $core_x0 + $dbu} {
    set west_top [expr {min($west_top, double([$box yMin]) / $dbu)}]
  }
}
set_io_pin_constraint -pin_names [matching [dict get $ports west] req_*] \
  -region [format "left:%.3f-%.3f" $macro_row_y $west_top]
set_io_pin_constraint -pin_names [matching [dict get $ports west] pt_in_*] \
  -region [format "left:0-%.3f" $macro_row_y]
set_io_pin_constraint -pin_names [matching [dict get $ports east] rsp_*] \
  -region [format "right:%.3f-%.3f" $macro_row_y $die_h]
set_io_pin_constraint -pin_names [matching [dict get $ports east] pt_out_*] \
  -region [format "right:0-%.3f" $macro_row_y]
set_io_pin_constraint -pin_names [dict get $ports south] -region bottom:*

place_pins -hor_layers $pin_layers(west) -ver_layers $pin_layers(south) -corner_avoidance 2.0

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

# A pin must lie on its edge's layers, and no macro within its first few um
# towards the core may block that layer, or its wire has to go round the
# macro.
set lane [expr {round($pin_lane * $dbu)}]
set blocked_layers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set layers {}
  foreach obstruction [$master getObstructions] {
    lappend layers [[$obstruction getTechLayer] getName]
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        lappend layers [[$geometry getTechLayer] getName]
      }
    }
  }
  dict set blocked_layers [$inst getName] [lsort -unique $layers]
}

set bad_pins 0
dict for {edge names} $ports {
  foreach name $names {
    set bterm [$block findBTerm $name]
    set bpin  [lindex [$bterm getBPins] 0]
    set box   [lindex [$bpin getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {$layer ni $pin_layers($edge)} {
      puts "bad pin: $name on $layer at the $edge edge"
      incr bad_pins
      continue
    }
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y0 [$box yMin]
    set y1 [$box yMax]
    switch $edge {
      north { set y0 [expr {$y1 - $lane}] }
      south { set y1 [expr {$y0 + $lane}] }
      west  { set x1 [expr {$x0 + $lane}] }
      east  { set x0 [expr {$x1 - $lane}] }
    }
    dict for {macro layers} $blocked_layers {
      set mbox [[$block findInst $macro] getBBox]
      if {[$mbox xMin] < $x1 && [$mbox xMax] > $x0 && [$mbox yMin] < $y1 && [$mbox yMax] > $y0 && $layer in $layers} {
        puts "bad pin: $name on $layer runs into $macro, which blocks $layers"
        incr bad_pins
      }
    }
  }
}
if {$bad_pins > 0} {
  error "$bad_pins pins are on a wrong layer or blocked by a macro"
}
puts "pins: [llength [$block getBTerms]] placed and checked"
