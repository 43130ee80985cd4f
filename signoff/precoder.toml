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
