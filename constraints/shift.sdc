# ----------------------------------------------------------------------------
# shift.sdc
# Scan shift mode constraints of the precoder block
# ----------------------------------------------------------------------------

# Times in ps, loads in fF.

# ---------------------------------------------------------------- clocks

set shift_period 10000.0

create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name cal_clk  -period $shift_period [get_ports cal_clk]

set_clock_uncertainty -setup 300.0 [get_clocks {core_clk cal_clk}]
set_clock_uncertainty -hold  8.0   [get_clocks {core_clk cal_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------- mode

# Scan shift: every flop takes its scan input and every clock gate is forced open.
set_case_analysis 1 [get_ports scan_en]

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

# The clocks stay asynchronous in shift, and no chain changes clock. The functional
# crossings are bounded to one shift period and have no hold check.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cal_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cal_clk]
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks cal_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks cal_clk] -to [get_clocks core_clk]

# ---------------------------------------------------------------- resets

# The resets are asynchronous inputs into two-flop synchronizers. Each is timed
# from its own clock's edge, bounded to one shift period and has no hold check.
set_input_delay 4000 -clock core_clk [get_ports core_rst_n]
set_input_delay 4000 -clock cal_clk  [get_ports cal_rst_n]
set_max_delay $shift_period -ignore_clock_latency -from [get_ports {core_rst_n cal_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n cal_rst_n}]

# ---------------------------------------------------------------- port budgets

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cal_outside  [at_mean_arrival cal_clk]

# cal_clk ports: the capture stream and the last chain
set cal_inputs  [get_ports {capture_tdata[*] capture_tlast capture_tvalid scan_in[15]}]
set cal_outputs [get_ports {capture_tready scan_out[15]}]

# core_clk ports: the other streams and chains 0 to 14
set core_chains {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_chains $chain
}
set core_inputs  [get_ports [concat {layer_tdata[*] layer_tuser layer_tlast layer_tvalid
                                     weight_tdata[*] weight_tlast weight_tvalid antenna_tready} \
                                    [lmap chain $core_chains {string cat "scan_in\[$chain\]"}]]]
set core_outputs [get_ports [concat {layer_tready weight_tready antenna_tdata[*] antenna_tuser
                                     antenna_tlast antenna_tvalid} \
                                    [lmap chain $core_chains {string cat "scan_out\[$chain\]"}]]]

set_input_delay  {*}$core_outside -max 4000 $core_inputs
set_input_delay  {*}$core_outside -min 0    $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0    $core_outputs
set_input_delay  {*}$cal_outside  -max 4000 $cal_inputs
set_input_delay  {*}$cal_outside  -min 0    $cal_inputs
set_output_delay {*}$cal_outside  -max 4000 $cal_outputs
set_output_delay {*}$cal_outside  -min 0    $cal_outputs
