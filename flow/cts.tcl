# ============================================================================
# cts.tcl : clock trees, macro clocks, timing repair after the tree
# ============================================================================

source flow/config.tcl
read_stage $::env(STAGE_INPUT) {SS FF}

set stage_dir $::env(STAGE_DIR)
set block     [ord::get_db_block]

# The platform's clock wire value is that of M1; the trees run on M5.
set_wire_rc -clock -layer $cts_wire_layer

# ----------------------------------------------------------------------------
# Macro clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder would give the macros a tree of their own, clocked well
# ahead of the registers. They join the register tree once it is built.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  set ports [[$iterm getNet] getBTerms]
  if {[llength $ports] != 1} {
    error "[$inst getName] is not clocked straight from a port"
  }
  dict set macro_pins [$inst getName] [list $iterm [[lindex $ports 0] getName]]
  $iterm disconnect
}
puts "macro clock pins taken off: [dict size $macro_pins]"

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

clock_tree_synthesis \
  -buf_list     $cts_buffers \
  -root_buf     $cts_root_buffer \
  -max_skew     $cts_max_skew \
  -max_slew     $cts_max_slew \
  -apply_ndr    none

# Clock network of a port, through buffers and clock gates, as
# net name -> {gated sinks}: whether the net lies behind a clock gate, and
# the register and gate clock pins it drives
proc clock_nets {port} {
  set block [ord::get_db_block]
  set queue [list [list [[$block findBTerm $port] getNet] 0]]
  set nets  {}
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net gated
    set queue [lrange $queue 1 end]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] $gated]
      } elseif {[string match ICG* $master]} {
        lappend sinks $iterm
        lappend queue [list [[$inst findITerm GCLK] getNet] 1]
      } else {
        lappend sinks $iterm
      }
    }
    dict set nets [$net getName] [list $gated $sinks]
  }
  return $nets
}

# ----------------------------------------------------------------------------
# Macros on the register tree
# ----------------------------------------------------------------------------

# A macro's clock pin loads as much as forty flops, so each macro gets a
# buffer of its own beside the pin. The buffer is fed from the ungated net
# of the tree near the pin whose arrival, plus the buffer and the wire to
# it, comes closest to the mean arrival at the registers.
proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Midway between early and late arrival of the rising edge, slow corner
proc pin_arrival {pin} {
  with_output_to_variable text {report_arrival $pin -scene SS}
  foreach line [split $text \n] {
    if {[regexp {r\s+([-0-9.]+):([-0-9.]+)} $line -> early late]} {
      return [expr {($early + $late) / 2.0}]
    }
  }
  return ""
}

estimate_parasitics -placement
set dbu [$block getDbUnitsPerMicron]

set feeds {}
set target {}
foreach port {clk_core clk_noc} {
  set sum   0.0
  set count 0
  dict for {name entry} [clock_nets $port] {
    lassign $entry gated sinks
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      if {!$gated && [$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        set pin [get_pins "[[$iterm getInst] getName]/Y"]
        dict lappend feeds $port [list $net [pin_arrival $pin] {*}[pin_center $iterm]]
      }
    }
    set step 0
    foreach iterm $sinks {
      if {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && [incr step] % 8 == 0} {
        set value [pin_arrival [get_pins "[[$iterm getInst] getName]/CLK"]]
        if {$value ne ""} {
          set sum [expr {$sum + $value}]
          incr count
        }
      }
    }
  }
  dict set target $port [expr {$sum / $count}]
  puts [format "%s: mean register clock arrival %.1f ps over %d registers" $port [dict get $target $port] $count]
}

# Feeds by their estimated error; offset is the delay from the feed to the
# pin, as assumed or as measured from a feed at the given place
proc ranked_feeds {port x y offset from_x from_y} {
  global feeds target cts_macro_reach cts_macro_wire_delay dbu
  set ranked {}
  foreach feed [dict get $feeds $port] {
    lassign $feed net arrival feed_x feed_y
    set distance [expr {(abs($feed_x - $x) + abs($feed_y - $y)) / double($dbu)}]
    if {$arrival eq "" || $distance > $cts_macro_reach} continue
    set from [expr {(abs($from_x - $x) + abs($from_y - $y)) / double($dbu)}]
    set estimate [expr {$arrival + $offset + $cts_macro_wire_delay * ($distance - $from)}]
    lappend ranked [list [expr {abs($estimate - [dict get $target $port])}] $feed]
  }
  lmap entry [lsort -real -index 0 $ranked] {lindex $entry 1}
}

set macro_feeds {}
dict for {name entry} $macro_pins {
  lassign $entry iterm port
  lassign [pin_center $iterm] x y
  set feed [lindex [ranked_feeds $port $x $y $cts_macro_delay $x $y] 0]
  if {$feed eq ""} {
    error "no clock net within $cts_macro_reach um of $name"
  }
  $iterm connect [lindex $feed 0]

  # Beside the pin, on the channel side of the macro
  set macro [$iterm getInst]
  set side  [expr {$x <= [[$macro getBBox] xMin] ? -2.0 : 2.0}]
  set buffer [insert_buffer \
    -buffer_cell $cts_macro_buffer \
    -load_pins   [get_pins "[$macro getName]/clk"] \
    -location    [list [expr {double($x) / $dbu + $side}] [expr {double($y) / $dbu - 1.0}]] \
    -buffer_name macro_clock \
    -net_name    macro_clock]
  dict set macro_feeds $name [list [[$block findInst [get_full_name $buffer]] findITerm A] $feed]
}
detailed_placement
estimate_parasitics -placement

# One macro at a time, a buffer that misses the mean by more than the
# tolerance tries the next feeds by its measured delay and keeps the best.
proc macro_error {name port} {
  global target
  expr {abs([pin_arrival [get_pins "$name/clk"]] - [dict get $target $port])}
}

dict for {name entry} $macro_feeds {
  lassign $entry input feed
  lassign $feed net arrival feed_x feed_y
  set port  [lindex [dict get $macro_pins $name] 1]
  set error [macro_error $name $port]
  if {$error <= $cts_macro_tolerance} continue
  set offset [expr {[pin_arrival [get_pins "$name/clk"]] - $arrival}]
  lassign [pin_center [lindex [dict get $macro_pins $name] 0]] x y
  set best $feed
  set tried 0
  foreach next [ranked_feeds $port $x $y $offset $feed_x $feed_y] {
    if {[lindex $next 0] eq [lindex $best 0]} continue
    if {[incr tried] > $cts_macro_tries} break
    $input disconnect
    $input connect [lindex $next 0]
    estimate_parasitics -placement
    set next_error [macro_error $name $port]
    if {$next_error < $error} {
      set best  $next
      set error $next_error
    }
  }
  $input disconnect
  $input connect [lindex $best 0]
  dict set macro_feeds $name [list $input $best]
}
estimate_parasitics -placement

dict for {name entry} $macro_pins {
  lassign $entry iterm port
  set arrival [pin_arrival [get_pins "$name/clk"]]
  puts [format "macro %s: clock arrival %.1f ps, %+.1f ps from the registers' mean, fed by %s" \
    $name $arrival [expr {$arrival - [dict get $target $port]}] [[lindex [dict get $macro_feeds $name] 1 0] getName]]
}

# ----------------------------------------------------------------------------
# Trunk rule
# ----------------------------------------------------------------------------

# Nets of the tree that drive only tree buffers get double spacing; the
# leaf nets keep the default rule. Double width is not taken: the kit's
# vias are as wide as the metal, so the router draws such wires at the
# least width, and without the spacing either.
create_ndr -name clock_trunk -spacing *2
set trunk 0
foreach port {clk_core clk_noc} {
  dict for {name entry} [clock_nets $port] {
    if {[llength [lindex $entry 1]] == 0} {
      assign_ndr -ndr clock_trunk -net $name
      incr trunk
    }
  }
}
puts "trunk nets with double spacing: $trunk"

# ----------------------------------------------------------------------------
# Repair behind the tree
# ----------------------------------------------------------------------------

# Port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
foreach corner {SS FF} {
  report_clock_latency -scenes $corner
  report_clock_skew -scenes $corner
  report_clock_skew -hold -scenes $corner
}
report_clock_slack
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_stage cts
