# ============================================================================
# ojai_vmw_common.sdc : ports, derates and exceptions of both modes
# ============================================================================

# Clock tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The memory macros have a typical view only, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# Port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set noc  [at_mean_arrival clk_noc]

# Requests, west
set_input_delay  {*}$core -max [expr {$share(req) * $core_period}] [get_ports {req_valid req_data[*]}]
set_input_delay  {*}$core -min 0.0                          [get_ports {req_valid req_data[*]}]
set_output_delay {*}$core -max [expr {$share(req) * $core_period}] [get_ports req_ready]
set_output_delay {*}$core -min 0.0                          [get_ports req_ready]

# Responses, east
set_input_delay  {*}$core -max [expr {$share(rsp) * $core_period}] [get_ports rsp_ready]
set_input_delay  {*}$core -min 0.0                          [get_ports rsp_ready]
set_output_delay {*}$core -max [expr {$share(rsp) * $core_period}] [get_ports {rsp_valid rsp_data[*]}]
set_output_delay {*}$core -min 0.0                          [get_ports {rsp_valid rsp_data[*]}]

# Pass-through, west to east
set_input_delay  {*}$core -max [expr {$share(pt_in) * $core_period}] [get_ports {pt_in_data[*] pt_in_side[*]}]
set_input_delay  {*}$core -min 0.0                          [get_ports {pt_in_data[*] pt_in_side[*]}]
set_output_delay {*}$core -max [expr {$share(pt_out) * $core_period}] [get_ports {pt_out_data[*] pt_out_side[*]}]
set_output_delay {*}$core -min 0.0                          [get_ports {pt_out_data[*] pt_out_side[*]}]

# Map memory, south
set axi_inputs  [get_ports -filter "direction == input"  axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay  {*}$noc -max [expr {$share(axi) * $noc_period}] $axi_inputs
set_input_delay  {*}$noc -min 0.0                         $axi_inputs
set_output_delay {*}$noc -max [expr {$share(axi) * $noc_period}] $axi_outputs
set_output_delay {*}$noc -min 0.0                         $axi_outputs

# Control and scan ports
# Chain 15 shifts the clk_noc flops; the other chains shift clk_core flops.
set core_chains {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_chains $chain
}
set core_scan_in  [get_ports [lmap chain $core_chains {string cat "scan_in\[" $chain "\]"}]]
set core_scan_out [get_ports [lmap chain $core_chains {string cat "scan_out\[" $chain "\]"}]]
set core_controls [concat [get_ports {scan_en test_mode}] $core_scan_in]
set noc_controls  [get_ports {scan_in[15]}]

set_input_delay  {*}$core -max [expr {$share(control) * $core_period}] $core_controls
set_input_delay  {*}$core -min 0.0                          $core_controls
set_output_delay {*}$core -max [expr {$share(control) * $core_period}] $core_scan_out
set_output_delay {*}$core -min 0.0                          $core_scan_out
set_input_delay  {*}$noc  -max [expr {$share(control) * $noc_period}]  $noc_controls
set_input_delay  {*}$noc  -min 0.0                          $noc_controls
set_output_delay {*}$noc  -max [expr {$share(control) * $noc_period}]  [get_ports {scan_out[15]}]
set_output_delay {*}$noc  -min 0.0                          [get_ports {scan_out[15]}]

# Clock crossings
# clk_core and clk_noc are asynchronous: every crossing passes a Gray-coded
# FIFO pointer or a two-flop synchronizer, so only the wire delay is bounded.
set_max_delay 800.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_noc]
# Asynchronous crossing, as above: the bound holds in the other direction.
set_max_delay 800.0 -ignore_clock_latency -from [get_clocks clk_noc] -to [get_clocks clk_core]
# Asynchronous crossing: hold has no meaning between unrelated clocks.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_noc]
# Asynchronous crossing: hold has no meaning between unrelated clocks.
set_false_path -hold -from [get_clocks clk_noc] -to [get_clocks clk_core]

# Reset inputs
# The resets are asynchronous and carry no input delay, so each is bounded
# from its port. The test-mode bypass is a kit cell (u_bypass in
# vmw_reset_sync) whose output is constant while test_mode is 0, so in the
# functional mode the bound ends at the synchronizer's first stage, at the
# bypass cell's input, and at the set and reset pins of the output-enable
# chain, through which the port also reaches the domain's handshake outputs.
set_max_delay 800.0 -ignore_clock_latency -from [get_ports rst_core_n]
# rst_noc_n is asynchronous to clk_noc, as above.
set_max_delay 800.0 -ignore_clock_latency -from [get_ports rst_noc_n]
# Asynchronous reset input: its synchronizer's first stage needs no hold check.
set_false_path -hold -from [get_ports rst_core_n]
# Asynchronous reset input, as above.
set_false_path -hold -from [get_ports rst_noc_n]
