# ============================================================================
# scan_shift.sdc : scan shift mode constraints of ojai_vmw
# ============================================================================

# Clocks
# Both clock ports carry the tester's shift clock.
set core_period 10000.0
set noc_period  10000.0

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_noc  -period $noc_period  [get_ports clk_noc]

set_clock_uncertainty -setup 300.0 [all_clocks]
set_clock_uncertainty -hold  8.0   [all_clocks]

# Mode
# Shift mode: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: resets come straight from the ports, past the synchronizers.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: the tester holds both resets inactive while it shifts. Through
# the bypass a reset port reaches every register, which a crossing bound of
# 0.8 ns would otherwise time.
set_case_analysis 1 [get_ports {rst_core_n rst_noc_n}]

# Port budgets: half of the shift period on every port
foreach interface {req rsp pt_in pt_out axi control} {
  set share($interface) 0.50
}

source constraints/ojai_vmw_common.sdc
