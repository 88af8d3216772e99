# ============================================================================
# eco.tcl : clock leaves and timing repair rounds on the routed layout
# ============================================================================

source flow/config.tcl
read_stage $::env(STAGE_INPUT) {SS FF}

set stage_dir $::env(STAGE_DIR)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_wire_rc -clock -layer $cts_wire_layer

set extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]
lassign [split $signal_layers -] bottom_layer top_layer
set route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------

# The tree builder sizes its leaves on estimated wires. On routed wires a
# long leaf can give its far registers more clock-pin slew than sign-off
# allows (60 ps at TT). Such a leaf's buffer is cloned: the loads are split
# at the median along the longer side of their box, the clone takes the far
# half from the same parent net, and each buffer stands at the centre of its
# half, so the leaf keeps its depth in the tree.

# Clock-pin slew in ps at SS above which a leaf is split. On the long
# leaves that reach the limit, wire resistance sets the slew and TT reads
# 0.9 of SS, so 62 ps at SS keeps TT near 56 ps.
set eco_clock_pin_slew 62.0

# Register and macro clock pins with their worst slew over the loaded corners
proc clock_sink_slews {} {
  set result {}
  foreach pin [all_registers -clock_pins] {
    lappend result [list [get_full_name $pin] [get_property $pin slew_max]]
  }
  return $result
}

# Leaf nets with a clock pin over the limit
proc slow_clock_leaves {slew_limit} {
  set nets {}
  foreach entry [clock_sink_slews] {
    lassign $entry pin_name slew
    if {$slew <= $slew_limit} continue
    set name [get_full_name [get_nets -of_objects [get_pins $pin_name]]]
    if {$name ni $nets} {
      lappend nets $name
    }
  }
  return $nets
}

# Splits one leaf; returns the names of the nets whose pins changed and of
# the two buffers, which are to be legalised.
proc split_clock_leaf {net} {
  set block [ord::get_db_block]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  set leaf_buffer [$driver getInst]
  set master [$leaf_buffer getMaster]
  if {![string match BUF* [$master getName]] || [llength $loads] < 2} {
    puts "clock leaf [$net getName]: driven by [$leaf_buffer getName], left as it is"
    return {{} {}}
  }

  # Loads in order along the longer side of their box
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis   [expr {$width >= $height ? 0 : 1}]
  set order {}
  foreach iterm $loads {
    lappend order [list [lindex [[$iterm getInst] getLocation] $axis] $iterm]
  }
  set order [lsort -integer -index 0 $order]
  set half  [expr {[llength $order] / 2}]
  set near  [lrange $order 0 [expr {$half - 1}]]
  set far   [lrange $order $half end]

  # The clone, on the leaf buffer's own input net
  set input_net [[$leaf_buffer findITerm A] getNet]
  set leaf_name [$net getName]
  set new_net   [odb::dbNet_create $block ${leaf_name}_split]
  $new_net setSigType CLOCK
  set clone [odb::dbInst_create $block $master [$leaf_buffer getName]_split]
  [$clone findITerm A] connect $input_net
  [$clone findITerm Y] connect $new_net
  foreach entry $far {
    set iterm [lindex $entry 1]
    $iterm disconnect
    $iterm connect $new_net
  }

  # Each buffer at the centre of its half
  foreach {inst group} [list $leaf_buffer $near $clone $far] {
    set sum_x 0
    set sum_y 0
    foreach entry $group {
      lassign [[[lindex $entry 1] getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $group]
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $inst setPlacementStatus PLACED
  }
  puts "clock leaf $leaf_name: [llength $near] loads stay on [$leaf_buffer getName],\
    [llength $far] move to [$clone getName]"
  return [list [list $leaf_name [$new_net getName] [$input_net getName]] \
               [list [$leaf_buffer getName] [$clone getName]]]
}

# Splits every slow leaf, legalises the buffers with all other cells held,
# and routes the changed nets again.
proc mend_clock_leaves {slew_limit route_args} {
  set block [ord::get_db_block]
  set leaves [slow_clock_leaves $slew_limit]
  puts "clock leaves with a register or macro clock pin over $slew_limit ps: [llength $leaves]"
  if {[llength $leaves] == 0} {
    return
  }
  global_route -start_incremental
  set nets {}
  set moved {}
  foreach name $leaves {
    lassign [split_clock_leaf [$block findNet $name]] leaf_nets leaf_buffers
    lappend nets {*}$leaf_nets
    lappend moved {*}$leaf_buffers
  }
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $moved} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach name [lsort -unique $nets] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route {*}$route_args
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Placement gives each port a buffer beside its pin, but takes a port whose
# only load is already a buffer as served. Timing repair may later remove
# such a buffer, as it did on axi_arready and axi_rvalid in layout R11, and
# the sign-off command's port_buffers check then fails. Such an input gets
# its buffer here, held like the others, and its nets are routed again.
proc mend_port_buffers {route_args} {
  global port_buffer
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set bare  {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK}} continue
    if {[$bterm getName] in {clk_core clk_noc} || [$bterm getIoType] ne "INPUT"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue
    lappend bare $bterm
  }
  puts "input ports without a buffer of their own: [llength $bare]"
  if {[llength $bare] == 0} {
    return
  }
  global_route -start_incremental
  set nets {}
  set moved {}
  foreach bterm $bare {
    set net  [$bterm getNet]
    set box  [$bterm getBBox]
    set x    [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set y    [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
    set name [$net getName]
    set buffer [insert_buffer -buffer_cell $port_buffer -net [get_nets $name] \
      -location [list $x $y] -buffer_name port_buffer -net_name port_net]
    set_dont_touch $buffer
    set inst [$block findInst [get_full_name $buffer]]
    lappend moved [$inst getName]
    lappend nets $name [[[$inst findITerm Y] getNet] getName]
    puts "port [$bterm getName]: [$inst getName] inserted"
  }
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $moved} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach name [lsort -unique $nets] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route {*}$route_args
}

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------

extract_parasitics -for_timing {*}$extract_args
set worst_pin [lindex [lsort -real -decreasing -index 1 [clock_sink_slews]] 0]
puts "worst register or macro clock-pin slew: [lindex $worst_pin 1] ps at [lindex $worst_pin 0]"
mend_clock_leaves $eco_clock_pin_slew $route_args
mend_port_buffers $route_args
extract_parasitics -for_timing {*}$extract_args
set worst_pin [lindex [lsort -real -decreasing -index 1 [clock_sink_slews]] 0]
puts "worst register or macro clock-pin slew after the clock leaves: [lindex $worst_pin 1] ps at [lindex $worst_pin 0]"
puts "eco round 0, period of clk_core [get_property [get_clocks clk_core] period] ps:"
report_clock_slack

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------

# Each round sizes and buffers on the extracted wires, routes the changed
# nets, and extracts again; a round that loses is taken back.
for {set round 1} {$round <= $eco_rounds} {incr round} {
  repair_routed_timing \
    -rounds        1 \
    -setup_margin  $eco_setup_margin \
    -hold_margin   $eco_hold_margin \
    -extract_args  $extract_args \
    -route_args    $route_args
  puts "eco round $round:"
  report_clock_slack
}

# ----------------------------------------------------------------------------
# Checks and save
# ----------------------------------------------------------------------------

# The router's patches are lost to the next extraction, so the database is
# written from a fresh route check.
set markers [finish_route]
puts "router markers left: $markers"
check_wiring
check_placement -verbose
report_design_area
write_stage eco

extract_parasitics -for_timing {*}$extract_args
puts "eco result:"
report_clock_slack
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
