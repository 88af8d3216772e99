# ============================================================================
# scan_order.tcl : scan chains regrouped by clock leaf after the tree
# ============================================================================

# Neighbours in a chain on different leaves of the tree see the skew between
# those leaves on a path with no logic, and each such pair takes hold
# buffers. Each chain keeps its flops and its last flop, and takes the rest
# leaf by leaf, in the order in which the leaves first appear along it.
set block [ord::get_db_block]

# Scan flop whose SI the net reaches, directly or through repair buffers
proc next_scan_flop {net} {
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[regexp {^BUF} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

# A buffer left with no load goes, and so does any buffer then idle
# behind it.
proc remove_idle_buffers {net} {
  while {$net ne "NULL"} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0 || $driver eq ""} return
    if {![regexp {^BUF} [[$driver getMaster] getName]]} return
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

set regrouped 0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set flops {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {1} {
    set flop [next_scan_flop $net]
    if {$flop eq ""} break
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  if {[llength $flops] < 3} continue

  # Leaves in order of first appearance; the last flop stays last
  set last   [lindex $flops end]
  set groups {}
  foreach flop [lrange $flops 0 end-1] {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set order {}
  dict for {leaf members} $groups {
    lappend order {*}$members
  }
  lappend order $last

  # Each SI straight to the QN of the flop before it
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $order {
    set si  [$flop findITerm SI]
    set old [$si getNet]
    if {$old ne $previous} {
      $si disconnect
      $si connect $previous
      remove_idle_buffers $old
      incr regrouped
    }
    set previous [[$flop findITerm QN] getNet]
  }
}
puts "scan chains regrouped by clock leaf: $regrouped scan inputs moved"
