# ============================================================================
# case.tcl : one port register clocked far behind its tree
# ============================================================================

# Eight buffers go in front of the clock pin of the register that drives
# rsp_valid, found back from the port through any output buffers.
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

set net [[$block findBTerm rsp_valid] getNet]
set register ""
while {$register eq ""} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    error "rsp_valid is driven by no register"
  }
  if {[$driver findITerm CLK] ne "NULL"} {
    set register $driver
  } else {
    set net [[$driver findITerm A] getNet]
  }
}

set clock_pin [$register findITerm CLK]
set previous  [$clock_pin getNet]
lassign [$register getLocation] x y
$clock_pin disconnect
for {set stage 0} {$stage < 8} {incr stage} {
  set buffer [odb::dbInst_create $block $master "clock_case_buf$stage"]
  set next   [odb::dbNet_create $block "clock_case_net$stage"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $next
  set previous $next
}
$clock_pin connect $previous
puts "clock case: [$register getName] clocked through 8 more buffers"
