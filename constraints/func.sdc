# ----------------------------------------------------------------------------
# func.sdc
# Functional mode constraints of the precoder block
# ----------------------------------------------------------------------------

# Times in ps, loads in fF.

# ---------------------------------------------------------------- clocks

set core_period 1176.47
set cal_period  2034.5

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name cal_clk  -period $cal_period  [get_ports cal_clk]

set_clock_uncertainty -setup 35.3 [get_clocks core_clk]
set_clock_uncertainty -setup 61.1 [get_clocks cal_clk]
set_clock_uncertainty -hold  8.0  [get_clocks {core_clk cal_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------- mode

# Scan shift is off in functional operation, which also opens every clock gate's SE path.
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------- electrical

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# Clock paths are held to 100 ps of slew at SS, the target the tree is built to.
set_max_transition -clock_path 100 [all_clocks]

# ---------------------------------------------------------------- derates

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# These macros have a typical view only, so they carry twice the cells' derate.
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# ---------------------------------------------------------------- clock crossings

# The clocks are asynchronous. Every crossing passes a synchronizer or a toggle handshake,
# so its delay is bounded to one core period and its hold check is removed.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cal_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cal_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks cal_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks cal_clk] -to [get_clocks core_clk]

# The BIST's capture write address and data are set one core cycle before its
# request toggles, and the cal_clk agent takes them from the synchronizer in the
# first cal_clk cycle that shows the new request (specification, section 2.1).
# They are bounded to half a core period, so they have settled before a
# request launched one cycle after them can arrive, whatever the request's own
# delay and with the clock skew of the two launches inside the other half.
set_max_delay [expr {$core_period / 2.0}] -ignore_clock_latency \
    -from [get_cells {u_bist/write_addr* u_bist/write_data*}] -to [get_clocks cal_clk]

# ---------------------------------------------------------------- resets

# The resets are asynchronous inputs into two-flop synchronizers. Each is timed
# from its own clock's edge, bounded to one core period and has no hold check.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock cal_clk  [get_ports cal_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n cal_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n cal_rst_n}]

# ---------------------------------------------------------------- port budgets

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cal_outside  [at_mean_arrival cal_clk]

# layer stream
set layer_inputs [get_ports {layer_tdata[*] layer_tuser layer_tlast layer_tvalid}]
set_input_delay  {*}$core_outside -max 530 $layer_inputs
set_input_delay  {*}$core_outside -min 0   $layer_inputs
set_output_delay {*}$core_outside -max 530 [get_ports layer_tready]
set_output_delay {*}$core_outside -min 0   [get_ports layer_tready]

# weight stream
set weight_inputs [get_ports {weight_tdata[*] weight_tlast weight_tvalid}]
set_input_delay  {*}$core_outside -max 470 $weight_inputs
set_input_delay  {*}$core_outside -min 0   $weight_inputs
set_output_delay {*}$core_outside -max 470 [get_ports weight_tready]
set_output_delay {*}$core_outside -min 0   [get_ports weight_tready]

# capture stream
set capture_inputs [get_ports {capture_tdata[*] capture_tlast capture_tvalid}]
set_input_delay  {*}$cal_outside -max 815 $capture_inputs
set_input_delay  {*}$cal_outside -min 0   $capture_inputs
set_output_delay {*}$cal_outside -max 815 [get_ports capture_tready]
set_output_delay {*}$cal_outside -min 0   [get_ports capture_tready]

# antenna stream
set antenna_outputs [get_ports {antenna_tdata[*] antenna_tuser antenna_tlast antenna_tvalid}]
set_output_delay {*}$core_outside -max 590 $antenna_outputs
set_output_delay {*}$core_outside -min 0   $antenna_outputs
set_input_delay  {*}$core_outside -max 590 [get_ports antenna_tready]
set_input_delay  {*}$core_outside -min 0   [get_ports antenna_tready]

# ---------------------------------------------------------------- scan

# The scan data ports are constrained in functional mode too, so that no
# endpoint is left unconstrained: scan_in by the bound below, scan_out by its
# shift-mode budget ahead of its false path.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay  {*}$core_outside -max 0    [get_ports $core_scan_in]
set_input_delay  {*}$core_outside -min 0    [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 4000 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0    [get_ports $core_scan_out]

# Chain 15 runs on cal_clk.
set_input_delay  {*}$cal_outside  -max 0    [get_ports {scan_in[15]}]
set_input_delay  {*}$cal_outside  -min 0    [get_ports {scan_in[15]}]
set_output_delay {*}$cal_outside  -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$cal_outside  -min 0    [get_ports {scan_out[15]}]

# scan_in feeds only the chain heads, whose SI is deselected in functional
# operation. A false path would leave those SI pins with no check at all, so the
# wire from the pin is bounded to one period instead. Its hold check stays, so
# that the flow repairs the hold that shift mode needs on the same wire.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {scan_in[*]}]

# scan_out carries nothing in functional operation (scan_en held at 0), so it
# is a false path here and timed in shift mode.
set_false_path -to [get_ports {scan_out[*]}]
