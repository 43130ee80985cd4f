# ----------------------------------------------------------------------------
# precoder.toml
# Sign-off configuration of the precoder block
# ----------------------------------------------------------------------------

include = ["signoff/precoder.limits.toml", "signoff/power_sources.toml"]
design  = "design.json"

# Tool time-outs are scaled for a flat block of about 100,000 cells.
patience = 4

[vars]
variant = "lvt"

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

# ---------------------------------------------------------------- benches

# The BIST's duration and hold-off at the ports (tb/precoder_bist_tb.sv): with
# fault-free macros, a BIST that leaves March C- elements out shows only in
# how long it holds the streams.
[[extra_bench]]
top      = "precoder_bist_tb"
files    = ["tb/precoder_bist_tb.sv"]
plusargs = ["+test=durations"]

# ---------------------------------------------------------------- power

# Power and IR count over the virus window that the bench prints, not over
# the whole run with its reset and weight loading.
[power]
from_ns = "virus_start_ns"
to_ns   = "virus_end_ns"

# ---------------------------------------------------------------- layout

[files]
synth = "build/flow/results/asap7/precoder/$variant/1_2_yosys.v"
odb   = "build/flow/results/asap7/precoder/$variant/6_final.odb"
gds   = "build/flow/results/asap7/precoder/$variant/6_final.gds"

# ---------------------------------------------------------------- generated views

[[rebuilt]]
committed = "signoff/power_sources.toml"
built     = "build/precoder/power_sources.toml"

# ---------------------------------------------------------------- modes

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ---------------------------------------------------------------- crossings

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset_sync.meta"]
reason = "asynchronous core reset input, released through a two-flop reset synchronizer on core_clk"

[[crossing]]
scheme = "reset"
from   = ["cal_rst_n"]
to     = ["u_cal_reset_sync.meta"]
reason = "asynchronous calibration reset input, released through a two-flop reset synchronizer on cal_clk"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset_sync.rst", "u_cal_reset_sync.rst"]
reason = "each domain's synchronized reset is forwarded into the other domain through a reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bist.active", "u_bist.request", "u_bist.write_addr", "u_bist.write_data",
          "u_bist.agent_acknowledge", "u_capture.free_toggle", "u_capture.full_toggle",
          "u_capture.error_toggle"]
reason = "BIST request with its address and data held from before the request to the acknowledge; capture buffer half toggles and the error toggle"

# ---------------------------------------------------------------- scan

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into 16 chains after global placement"
