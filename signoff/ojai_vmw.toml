# ============================================================================
# ojai_vmw.toml : sign-off configuration, revision A0
# ============================================================================

include = "signoff/ojai_vmw.limits.toml"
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

# Macros and their simulation models
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after the floorplan and stitched after placement"
