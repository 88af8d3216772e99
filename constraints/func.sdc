# ============================================================================
# func.sdc : functional mode constraints of ojai_vmw
# ============================================================================

# Clocks
# Revision B0 raises clk_core to 1.12 GHz: its ECO and sign-off set
# CORE_PERIOD to 892.9.
if {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
} else {
  set core_period 925.9
}
set noc_period  800.0

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_noc  -period $noc_period  [get_ports clk_noc]

# Setup uncertainty of clk_core: the specification's 27.8 ps, 3% of
# revision A0's period (925.9 ps) rounded up to 0.1 ps. Revision B0 keeps
# 27.8 ps at its 892.9 ps period, where 3% would be 26.8 ps: both
# revisions are judged under the same limits, and the larger margin is the
# stricter one.
set core_setup_uncertainty 27.8
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk_core]
set_clock_uncertainty -setup 24.0 [get_clocks clk_noc]
set_clock_uncertainty -hold  8.0 [all_clocks]

# Mode
# Functional mode: scan shift is off and the reset synchronizers are in use.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: test mode is off, so each reset passes its synchronizer.
set_case_analysis 0 [get_ports test_mode]

# Port budgets as shares of each interface's period
set share(req)     0.40
set share(rsp)     0.45
set share(pt_in)   0.55
set share(pt_out)  0.50
set share(axi)     0.50
set share(control) 0.50

source constraints/ojai_vmw_common.sdc
