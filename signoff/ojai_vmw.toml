# ============================================================================
# ojai_vmw.toml : sign-off configuration, revision A0
# ============================================================================

include = ["signoff/ojai_vmw.limits.toml", "signoff/ojai_vmw_common.toml"]
design = "design.json"
# The full timing audit searches from each of the 2,125 port bits in turn,
# about 4 s each in the functional mode.
patience = 8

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

# Hand-off views: the committed abstract and timing models equal those just
# built (make views)
[[rebuilt]]
committed = "views/a0/ojai_vmw.lef"
built     = "build/views/ojai_vmw.lef"

[[rebuilt]]
committed = "views/a0/ojai_vmw_*.lib"
built     = "build/views/ojai_vmw_*.lib"
