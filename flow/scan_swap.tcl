# ============================================================================
# scan_swap.tcl : every flop becomes the kit's scan flop
# ============================================================================

# SDFH stores D and drives QN, as DFFHQN does, so those swap one for one.
# A flop with Q gets an inverter behind the scan flop's QN. Scan inputs stay
# open until the chains are stitched after global placement.
set block     [ord::get_db_block]
set scan_net  [$block findNet scan_en]
if {$scan_net eq "NULL"} {
  error "no net scan_en"
}

set swapped   0
set inverted  0
set inverter  [[ord::get_db] findMaster $scan_inverter]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQN?x([0-9])_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive vt]} continue
  set has_q [string match DFFHQx* [$master getName]]
  set drive [expr {min($drive, 4)}]
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]

  # Nets of the old flop
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  set name [$inst getName]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  [$flop findITerm CLK] connect [dict get $nets CLK]
  [$flop findITerm D]   connect [dict get $nets D]
  [$flop findITerm SE]  connect $scan_net
  if {$has_q} {
    if {[dict exists $nets Q]} {
      set inner [odb::dbNet_create $block "${name}_qn"]
      [$flop findITerm QN] connect $inner
      set inv [odb::dbInst_create $block $inverter "${name}_q"]
      [$inv findITerm A] connect $inner
      [$inv findITerm Y] connect [dict get $nets Q]
      incr inverted
    }
  } elseif {[dict exists $nets QN]} {
    [$flop findITerm QN] connect [dict get $nets QN]
  }
  incr swapped
}
global_connect
puts "scan swap: $swapped flops, $inverted with an inverter on Q"

# The output-enable stages of the reset synchronizers have an asynchronous
# set or reset, which the kit's scan flop lacks, so they stay as they are.
set left 0
set enable_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFASRHQN* $master] && [regexp {u_rst_(core|noc)[./]u_en_(meta|sync)$} [$inst getName]]} {
    incr enable_flops
  } elseif {[regexp {^DFF} $master]} {
    incr left
  }
}
if {$left > 0} {
  error "$left flops have no scan twin"
}
puts "scan swap: $enable_flops output-enable flops stay out of the chains"
