# ============================================================================
# ojai_vmw_b0.toml : sign-off configuration, revision B0
# ============================================================================

# clk_core at 1.12 GHz, by timing repair on the routed layout of A0
include = ["signoff/ojai_vmw.limits.toml", "signoff/ojai_vmw_common.toml"]
design = "build/b0/design.json"
# The full timing audit searches from each of the 2,125 port bits in turn,
# about 4 s each in the functional mode.
patience = 8

# The layout judged: B0's final layout, or with -D b0_def=... the layout of
# one ECO round (its own --out), for the round table of runs/run_eco_b0.rst
[vars]
b0_def = "build/b0/final/ojai_vmw.def"
b0_gds = "build/b0/final/ojai_vmw.gds"

[files]
synth = "build/synth/ojai_vmw.v"
def   = "$b0_def"
gds   = "$b0_gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "892.9" }

[[mode]]
name = "scan_shift"
sdc  = ["constraints/scan_shift.sdc"]

# Repair only: sizes and buffers on A0's routed layout. The requirements
# freeze the RTL, floorplan, macros, pins, power grid and clock tree for the
# ECO: logic, pins, outline and clock tree are compared here, and the
# supply-only layers M8 and M9 with the vias between them. The macros'
# places and orientations are compared by scripts/eco_changes.py after each
# round and by make frozen-check on the final layouts.
[frozen]
start  = "build/final/ojai_vmw.def"
keep   = ["logic", "pins", "outline", "clock_tree"]
layers = ["M8", "V8", "M9"]
reason = "revision B0 is a timing repair of A0's routed layout, with no change of function, pins, outline, clock tree or supply-only layers"

# The faster bin
[[goal]]
figure = "period_clk_core_ns"
max = 0.8929

# Hand-off views: the committed abstract and timing models equal those just
# built (make views-b0)
[[rebuilt]]
committed = "views/b0/ojai_vmw.lef"
built     = "build/b0/views/ojai_vmw.lef"

[[rebuilt]]
committed = "views/b0/ojai_vmw_*.lib"
built     = "build/b0/views/ojai_vmw_*.lib"
