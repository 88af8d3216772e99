# ============================================================================
# scan_stitch.tcl : scan chains by clock domain and location
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Clock domain of each scan flop
# ----------------------------------------------------------------------------

# Follow the clock net back through clock gates and buffers to its port.
set net_domain {}
proc clock_port {net} {
  global net_domain
  set start $net
  set seen {}
  while {1} {
    if {[dict exists $net_domain $net]} {
      set port [dict get $net_domain $net]
      break
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      set port [[lindex $bterms 0] getName]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [lsearch $seen $net] >= 0} {
      error "clock net [$start getName] reaches no port"
    }
    lappend seen $net
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      error "clock net [$start getName] passes [$inst getName], which is no gate or buffer"
    }
    set net [$input getNet]
  }
  foreach passed [concat [list $start] $seen] {
    dict set net_domain $passed $port
  }
  return $port
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  dict lappend flops $port [list $inst $x $y]
}
foreach port [dict keys $flops] {
  if {$port ni {clk_core clk_noc}} {
    error "flops clocked from port $port"
  }
}

# ----------------------------------------------------------------------------
# Chains by location
# ----------------------------------------------------------------------------

# Flops are cut into vertical slices of equal count, one chain each, west
# to east, and each slice is walked in bands that turn at every band end.
proc order_chains {members count} {
  set by_x  [lsort -integer -index 1 $members]
  set total [llength $by_x]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last  [expr {($chain + 1) * $total / $count - 1}]
    set slice [lrange $by_x $first $last]
    set xs    [lmap entry $slice {lindex $entry 1}]
    set width [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], 1)}]
    set bands {}
    foreach entry $slice {
      dict lappend bands [expr {[lindex $entry 2] / $width}] $entry
    }
    set ordered {}
    set turn 0
    foreach band [lsort -integer [dict keys $bands]] {
      set row [lsort -integer -index 1 [dict get $bands $band]]
      if {$turn} {
        set row [lreverse $row]
      }
      lappend ordered {*}$row
      set turn [expr {!$turn}]
    }
    lappend chains [lmap entry $ordered {lindex $entry 0}]
  }
  return $chains
}

set core_chains [expr {$scan_chains - $scan_noc_chains}]
set chains [concat \
  [order_chains [dict get $flops clk_core] $core_chains] \
  [order_chains [dict get $flops clk_noc] $scan_noc_chains]]

# A chain must not end on a synchronizer's first stage: the last other
# flop of the chain moves to its end.
set chains [lmap chain $chains {
  set names [lmap inst $chain {$inst getName}]
  set tail  [lindex [lsearch -all -not -glob $names *sync_meta*] end]
  if {$tail eq ""} {
    error "a scan chain holds synchronizer flops only"
  }
  concat [lreplace $chain $tail $tail] [list [lindex $chain $tail]]
}]

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# The RTL ties scan_out low: drop the tie cells and hand each port to the
# last flop of its chain.
proc free_output {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} return
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal]} {
      error "$name is read inside the block, by [$inst getName]"
    }
    $iterm disconnect
    set used 0
    foreach other [$inst getITerms] {
      if {[$other getNet] ne "NULL" && [$other getSigType] ni {POWER GROUND}} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
    }
  }
  $bterm disconnect
  odb::dbNet_destroy $net
}

set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lindex $chains $chain]
  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }
  free_output "scan_out\[$chain\]"
  [$block findBTerm "scan_out\[$chain\]"] connect $previous
  lappend lengths [llength $members]
}
puts "scan chains: [llength $lengths], lengths $lengths"

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# Sinks are split by location, alternately across x and y, until a group
# fits one buffer; the buffers then form the next level up.
set buffer_master [[ord::get_db] findMaster $scan_buffer]
set scan_fanout   24
set tree_buffers  0

proc split_groups {sinks fanout axis} {
  if {[llength $sinks] <= $fanout} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$axis + 1}] $sinks]
  set half   [expr {[llength $sorted] / 2}]
  set next   [expr {1 - $axis}]
  concat [split_groups [lrange $sorted 0 $half-1] $fanout $next] \
         [split_groups [lrange $sorted $half end] $fanout $next]
}

proc sink_entry {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  list $iterm $x $y
}

set root  [$block findNet scan_en]
set sinks [lmap iterm [$root getITerms] {sink_entry $iterm}]
set level 0
while {[llength $sinks] > $scan_fanout} {
  set next_sinks {}
  foreach group [split_groups $sinks $scan_fanout 0] {
    set name "scan_en_l${level}_$tree_buffers"
    set buffer [odb::dbInst_create $block $buffer_master "${name}_buf"]
    set net [odb::dbNet_create $block $name]
    set xs [lmap entry $group {lindex $entry 1}]
    set ys [lmap entry $group {lindex $entry 2}]
    $buffer setLocation \
      [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $buffer setPlacementStatus PLACED
    foreach entry $group {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $root
    lappend next_sinks [sink_entry [$buffer findITerm A]]
    incr tree_buffers
  }
  set sinks $next_sinks
  incr level
}
global_connect
puts "scan enable: $tree_buffers buffers in $level levels"
