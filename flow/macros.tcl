# ============================================================================
# macros.tcl : memory macros in a row along the north edge
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Macros by their path in the RTL; the netlist joins levels with a dot
set macro_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macro_insts [string map {. / \\/ /} [$inst getName]] $inst
  }
}

proc find_macro {name master} {
  global macro_insts
  if {![dict exists $macro_insts $name]} {
    error "no macro named $name"
  }
  set inst [dict get $macro_insts $name]
  if {[[$inst getMaster] getName] ne $master} {
    error "$name is a [[$inst getMaster] getName], not a $master"
  }
  return $inst
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# Every macro of the netlist must be one of the planned twenty
set planned {}
lappend planned u_front/u_voltable/u_macro
foreach bank {0 1 2 3} {
  foreach way {0 1 2 3} {
    lappend planned u_cache/u_bank${bank}_way${way}/u_macro
  }
}
lappend planned u_walk/u_ctxmem0/u_macro u_walk/u_ctxmem1/u_macro u_walk/u_alloc/u_ring/u_macro
foreach name [dict keys $macro_insts] {
  if {$name ni $planned} {
    error "macro $name has no place in the floorplan"
  }
}

# ----------------------------------------------------------------------------
# Row along the north edge
# ----------------------------------------------------------------------------

# The free ring (MY) and the volume table (R0) form the first facing pair at
# the west end, their pins on the channel between them. Each cache bank
# follows as two pairs, MY then R0, whose pins face the channel between
# them. Pairs meet back to back. A macro in the middle of the logic below
# the row would split it: with the ring there, the east-west wires below it
# overflowed global routing.
set core      [$block getCoreArea]
set core_x0   [expr {double([$core xMin]) / $dbu}]
set core_x1   [expr {double([$core xMax]) / $dbu}]
set core_y0   [expr {double([$core yMin]) / $dbu}]
set core_y1   [expr {double([$core yMax]) / $dbu}]

set volume    [find_macro u_front/u_voltable/u_macro fakeram_256x128]
set ring      [find_macro u_walk/u_alloc/u_ring/u_macro fakeram_256x64]
# Pins on M4 tracks: each macro's origin on a multiple of the M4 pitch
set m4_pitch  0.048
set x         $core_x0

set row_macros [list [list $ring MY] [list $volume R0]]
foreach bank {0 1 2 3} {
  foreach {west_way east_way} {0 1 2 3} {
    lappend row_macros [list [find_macro u_cache/u_bank${bank}_way${west_way}/u_macro fakeram_256x128] MY]
    lappend row_macros [list [find_macro u_cache/u_bank${bank}_way${east_way}/u_macro fakeram_256x128] R0]
  }
}

set channels {}
set row_y    $core_y1
foreach entry $row_macros {
  lassign $entry inst orient
  lassign [macro_size $inst] width height
  set y [expr {$m4_pitch * floor(($core_y1 - $height) / $m4_pitch)}]
  set row_y [expr {min($row_y, $y)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  if {$orient eq "MY"} {
    lappend channels [list [expr {$x + $width}] $y]
    set x [expr {$x + $width + $channel_width}]
  } else {
    set x [expr {$x + $width + $pair_gap}]
  }
}
set row_east [expr {$x - $pair_gap}]
puts [format "macro row: y %.3f, east column %.2f um" $row_y [expr {$core_x1 - $row_east}]]

# ----------------------------------------------------------------------------
# Context memories under the row
# ----------------------------------------------------------------------------

# Each sits under the east macro of a pair, clear of the channel to its
# west, with its pins facing east into the open area under the next pair.
# A gap below the row keeps the pin wires of the macro above, which leave
# at its south-west corner, off the lower macro's obstruction. They are
# 21.6 um tall, so the logic passes below them.
set lower_macros {
  u_walk/u_ctxmem0/u_macro       fakeram7_128x64 u_cache/u_bank1_way3/u_macro
  u_walk/u_ctxmem1/u_macro       fakeram7_128x64 u_cache/u_bank2_way1/u_macro
}
foreach {name master above} $lower_macros {
  set inst [find_macro $name $master]
  lassign [macro_size $inst] width height
  set above_box [[dict get $macro_insts $above] getBBox]
  set above_x [expr {double([$above_box xMin]) / $dbu}]
  set above_y [expr {double([$above_box yMin]) / $dbu}]
  set y [expr {$m4_pitch * floor(($above_y - $height - $lower_gap) / $m4_pitch)}]
  place_macro -macro_name [$inst getName] -location [list $above_x $y] -orientation MY
}

dict for {name inst} $macro_insts {
  $inst setPlacementStatus LOCKED
}

# ----------------------------------------------------------------------------
# Channel mouths
# ----------------------------------------------------------------------------

# Soft blockages keep global placement out of the south end of each channel
# and the area just below it, where the channel's wires leave for the logic.
foreach channel $channels {
  lassign $channel channel_x channel_y
  set blockage [odb::dbBlockage_create $block \
    [expr {round($channel_x * $dbu)}] \
    [expr {round(($channel_y - $mouth_depth) * $dbu)}] \
    [expr {round(($channel_x + $channel_width) * $dbu)}] \
    [expr {round(($channel_y + $mouth_depth) * $dbu)}]]
  $blockage setSoft
}
