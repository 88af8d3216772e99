# ============================================================================
# ojai_vmw.toml : sign-off configuration, revision A0
# ============================================================================

include = ["signoff/ojai_vmw.limits.toml", "signoff/ojai_vmw_common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/synth/ojai_vmw.v"
def   = "build/final/ojai_vmw.def"
gds   = "build/final/ojai_vmw.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/scan_shift.sdc"]
