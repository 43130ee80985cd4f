# ----------------------------------------------------------------------------
# precoder.toml
# Sign-off configuration of the precoder block
# ----------------------------------------------------------------------------

include = "signoff/precoder.limits.toml"
design  = "design.json"

# ---------------------------------------------------------------- macros

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

# ---------------------------------------------------------------- layout

[files]
synth = "build/flow/results/asap7/precoder/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/precoder/base/6_final.odb"
gds   = "build/flow/results/asap7/precoder/base/6_final.gds"

# ---------------------------------------------------------------- modes

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ---------------------------------------------------------------- scan

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into 16 chains after global placement"
