# ---------------------------------------------------------------
# pbuf.toml  Sign-off configuration of the pbuf level
# ---------------------------------------------------------------

include = ["signoff/pbuf.limits.toml", "flow/power_sources.toml"]
design  = "design.json"

[files]
synth = "build/flow/synth/pbuf.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"

# ---------------------------------------------------------------
# Modes
# ---------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/pbuf.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/pbuf.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# ---------------------------------------------------------------
# Macros, with the project's own behavioural models
# ---------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# ---------------------------------------------------------------
# Scan, added in the layout flow
# ---------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flops are swapped for scan flops and stitched into chains after placement"
