# ============================================================================
# ojai_vmw_b0.toml : sign-off configuration, revision B0
# ============================================================================

# clk_core at 1.12 GHz, by timing repair on the routed layout of A0
include = ["signoff/ojai_vmw.limits.toml", "signoff/ojai_vmw_common.toml"]
design = "build/b0/design.json"
# The full timing audit searches from each of the 2,125 port bits in turn,
# about 4 s each in the functional mode.
patience = 8

[files]
synth = "build/synth/ojai_vmw.v"
def   = "build/b0/final/ojai_vmw.def"
gds   = "build/b0/final/ojai_vmw.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "892.9" }

[[mode]]
name = "scan_shift"
sdc  = ["constraints/scan_shift.sdc"]

# Repair only: sizes and buffers on A0's routed layout
[frozen]
start  = "build/final/ojai_vmw.def"
keep   = ["logic", "pins", "outline"]
reason = "revision B0 is a timing repair of A0's routed layout, with no change of function, pins or outline"

# The faster bin
[[goal]]
figure = "period_clk_core_ns"
max = 0.8929
