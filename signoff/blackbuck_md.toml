# ============================================================================
# blackbuck_md.toml
# Sign-off configuration of the flat Blackbuck-MD block
# ============================================================================

include = "signoff/blackbuck_md.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/synth.v"
odb   = "build/flow/final.odb"
gds   = "build/flow/final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/blackbuck_md.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/blackbuck_md.shift.sdc"]

# ============================================================================
# Memories
# ============================================================================

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[macro]]
name  = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are put in by the flow after synthesis"
