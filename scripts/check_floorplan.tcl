# ============================================================================
# check_floorplan.tcl : floorplan rules of ojai_vmw on a saved layout
# ============================================================================

source flow/config.tcl
source scripts/cells.tcl
read_kit
read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Limits
set utilization_range {0.55 0.72}
set cell_limit        156000
set signal_top        M7
set supply_layers     {M8 M9}

set failures {}
proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    lappend failures $name
  }
}

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

set counts [count_cells]
dict with counts {}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
lassign $utilization_range low high
verdict utilization [expr {$utilization >= $low && $utilization <= $high}] \
  [format "%.1f%% of the core (%.0f um2 cells, %.0f um2 macros), limits %.0f%% to %.0f%%" \
    [expr {100 * $utilization}] $cell_area $macro_area [expr {100 * $low}] [expr {100 * $high}]]

set share [expr {$cells ? double($slvt) / $cells : 0}]
verdict slvt_share [expr {$share <= $slvt_limit}] \
  [format "%d of %d cells (%.1f%%), limit %.0f%%" $slvt $cells [expr {100 * $share}] [expr {100 * $slvt_limit}]]

verdict cell_count [expr {$cells <= $cell_limit}] "$cells cells, limit $cell_limit"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set die [$block getDieArea]
set bad {}
set checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set edge ""
  foreach {side patterns} {west {req_* pt_in_*} east {rsp_* pt_out_*} south {axi_*} north {clk_* rst_* scan_* test_mode}} {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set edge $side
      }
    }
  }
  set pins [$bterm getBPins]
  if {$edge eq "" || [llength $pins] != 1} {
    lappend bad "$name (no edge or [llength $pins] pins)"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  switch $edge {
    west  { set on_edge [expr {[$box xMin] == [$die xMin]}] }
    east  { set on_edge [expr {[$box xMax] == [$die xMax]}] }
    south { set on_edge [expr {[$box yMin] == [$die yMin]}] }
    north { set on_edge [expr {[$box yMax] == [$die yMax]}] }
  }
  if {!$on_edge || $layer ni $pin_layers($edge)} {
    lappend bad "$name ($layer, not on the $edge edge's $pin_layers($edge))"
  }
  incr checked
}
verdict pin_sides [expr {[llength $bad] == 0}] "$checked pins, [llength $bad] misplaced [lrange $bad 0 4]"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [string map {. / \\/ /} [$inst getName]] $inst
  }
}
set expected {}
dict set expected u_front/u_voltable/u_macro R0
foreach bank {0 1 2 3} {
  dict set expected u_cache/u_bank${bank}_way0/u_macro MY
  dict set expected u_cache/u_bank${bank}_way1/u_macro R0
  dict set expected u_cache/u_bank${bank}_way2/u_macro MY
  dict set expected u_cache/u_bank${bank}_way3/u_macro R0
}
dict set expected u_walk/u_ctxmem0/u_macro MY
dict set expected u_walk/u_ctxmem1/u_macro MY
dict set expected u_walk/u_alloc/u_ring/u_macro MY

set bad {}
set row_y {}
dict for {name orient} $expected {
  if {![dict exists $macros $name]} {
    lappend bad "$name missing"
    continue
  }
  set inst [dict get $macros $name]
  if {[$inst getOrient] ne $orient} {
    lappend bad "$name [$inst getOrient], not $orient"
  }
  if {[string match u_walk/u_ctxmem* $name]} continue
  set box [$inst getBBox]
  if {[microns [expr {[$core yMax] - [$box yMax]}]] > 0.5} {
    lappend bad "$name not flush with the north edge"
  }
}
if {[dict size $macros] != [dict size $expected]} {
  lappend bad "[dict size $macros] macros for [dict size $expected] planned"
}
verdict macro_orientation [expr {[llength $bad] == 0}] "[dict size $macros] macros, [llength $bad] wrong [lrange $bad 0 4]"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# Signals stay on M7 and below; the supply pins are M8 and M9 straps.
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $signal_top] getRoutingLevel]
set bad {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[$layer getName] ni $supply_layers} {
          lappend bad "[$bterm getName] pin on [$layer getName]"
        }
      } elseif {[$layer getRoutingLevel] > $top_level} {
        lappend bad "[$bterm getName] pin on [$layer getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach layer [lsort -unique [lmap shape [$wire getShapes] {expr {[$shape isVia] ? "" : [[$shape getTechLayer] getName]}}]] {
    if {$layer ne "" && [[$tech findLayer $layer] getRoutingLevel] > $top_level} {
      lappend bad "[$net getName] routed on $layer"
    }
  }
}
set supply_pins 0
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm ne "NULL"} {
    incr supply_pins [llength [$bterm getBPins]]
  }
}
if {$supply_pins == 0} {
  lappend bad "no supply pins"
}
verdict routing_layers [expr {[llength $bad] == 0}] "signals up to $signal_top, $supply_pins supply pins, [llength $bad] faults [lrange $bad 0 4]"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Before stitching every flop must be a scan flop with 16 scan port pairs;
# after it each scan input must reach its own scan output through SI and QN.
# The two output-enable stages of each reset synchronizer have an
# asynchronous set or reset, which the kit's scan flop lacks, and stay out.
set plain 0
set scan_flops 0
set enable_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFASRHQN* $master] && [regexp {u_rst_(core|noc)[./]u_en_(meta|sync)$} [$inst getName]]} {
    incr enable_flops
  } elseif {[string match DFF* $master]} {
    incr plain
  } elseif {[string match SDFH* $master]} {
    incr scan_flops
  }
}

# The next scan flop behind a net, through the buffers that repair put in,
# or else the scan output port that the net reaches
proc next_in_chain {net} {
  set nets [list $net]
  set end ""
  while {[llength $nets] > 0} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        set end [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        return [list $inst ""]
      }
      if {$pin eq "A" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return [list "" $end]
}

set stitched 0
set chains 0
set bad {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  if {[$block findBTerm "scan_out\[$chain\]"] eq "NULL"} {
    lappend bad "scan_out\[$chain\] missing"
  }
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  while {1} {
    lassign [next_in_chain $net] flop end
    if {$flop eq ""} break
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  if {$length > 0} {
    incr stitched $length
    if {$end eq "scan_out\[$chain\]"} {
      incr chains
    } else {
      lappend bad "chain $chain ends at {$end} after $length flops"
    }
  }
}
if {$stitched == 0} {
  set ok [expr {$chain == $scan_chains && $plain == 0 && $enable_flops == 4 && [llength $bad] == 0}]
  verdict scan_chains $ok "$chain scan port pairs, $scan_flops scan flops, $plain plain flops, $enable_flops of 4 output-enable flops, not stitched yet"
} else {
  set ok [expr {$chains == $scan_chains && $stitched == $scan_flops && $plain == 0 && $enable_flops == 4 && [llength $bad] == 0}]
  verdict scan_chains $ok "$chains chains of $scan_chains, $stitched of $scan_flops scan flops stitched, $plain plain flops, $enable_flops of 4 output-enable flops [lrange $bad 0 3]"
}

if {[llength $failures] > 0} {
  puts "floorplan check failed: $failures"
  exit 1
}
puts "floorplan check passed"
