# ----------------------------------------------------------------------------
# pre_route.tcl
# Scan enable tree, clock leaves, routing layers
# ----------------------------------------------------------------------------

# Clock wires are estimated on M5 here too, as in the tree stage. With the
# platform's 51 ohm/um, run tree-3 read its clock inputs at up to 2.5 times
# the tree stage's slew and put 127 repeaters on them, one at the root of the
# register tree, which moved the port registers' mean arrival by 87 ps.
set_wire_rc -clock -layer M5

# The stage's timing repair (the flow's repair_timing_helper) runs its hold
# part with the adders' carry nets guarded (flow/hold_guard.tcl).
source [file join [file dirname [file normalize [info script]]] hold_guard.tcl]

# Global route's setup repair works to a margin of 25 ps, the setup aim.
# Detailed routing and the ECO stage then move each path by a few ps either
# way, so a repair that stops at 0 ps leaves the worst paths' last
# picoseconds to chance (review row R4). The tree stage's repair, on
# placement parasitics, keeps the flow's 0 ps.
set ::setup_repair_margin 25

# ---------------------------------------------------------------- scan enable

# scan_en reaches every scan flop and clock gate, but the functional case
# analysis hides its net from repair. The case is lifted while repair_design
# buffers it, then set again.
unset_case_analysis [get_ports scan_en]
repair_design -verbose
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ---------------------------------------------------------------- clock leaves

# Hold repair at the tree stage moves registers, so leaf buffers are brought
# back to their registers before routing, and the stage's repair follows.
source [file join [file dirname [file normalize [info script]]] clock_leaves.tcl]
report_leaves "after the tree stage" 12
centre_leaf_drivers 8
split_leaves 30 500 25 21.5
global_connect
detailed_placement
estimate_parasitics -placement
repeat_long_clock_inputs 75
check_placement -verbose
estimate_parasitics -placement

# ---------------------------------------------------------------- gated subtrees

# The tree stage's hold repair, this leaf pass and its repeaters move the
# gated subtrees after the tree stage's gate loop. The loop runs once more
# on the gates now more than 15 ps off their free registers: a gate buffer
# from the tree stage is moved to a better tap, and a gate still on its own
# net gets one (flow/clock_taps.tcl). It comes before the port balance, which
# then balances the port registers on the tree as it stays.
source [file join [file dirname [file normalize [info script]]] clock_taps.tcl]
set ::pc_block [ord::get_db_block]
set ::buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set ::gate_reach 80.0
set ::gate_rounds 4
set ::gate_window 15.0
set ::gate_index 0
set clock_roots {}
foreach root_name {clkport_core_clk_net clkport_cal_clk_net} {
    if {[$::pc_block findNet $root_name] ne "NULL"} {
        lappend clock_roots $root_name
    }
}
report_gated_subtrees $clock_roots
set late [retap_gates $clock_roots]
if {[llength $late] > 0} {
    puts "pre_route: [llength $late] gates late on their own net, no tap within reach: [join $late {, }]"
}
remove_idle_clock_buffers
estimate_parasitics -placement

# The leaf pass moves and splits leaves that the tree stage's port register
# balance had filled, which moves their arrivals: the balance runs again, to a
# tighter margin (35 ps against sign-off's 5% of the period, 58.8 ps), since
# routed wires move the arrivals once more.
# A new leaf buffer may hang only on a buffer's net, and the slew guard takes
# out any that slows a net past 60 ps (flow/port_balance.tcl).
source [file join [file dirname [file normalize [info script]]] port_balance.tcl]
run_port_balance 3 35 60 30 500 1
remove_idle_clock_buffers

# The balance moves registers between leaves after the leaf pass has centred
# them, which can leave a leaf buffer tens of um from the registers it then
# drives. Leaf drivers are centred once more, and the slew repair runs again
# over every clock pin, so that no membership change is left unrepaired.
centre_leaf_drivers 8
global_connect
detailed_placement
estimate_parasitics -placement
repeat_long_clock_inputs 75
remove_idle_clock_buffers
estimate_parasitics -placement
report_leaves "before routing" 12
report_gated_subtrees $clock_roots

# The chains are not stitched again here. Restitched after this pass on run
# tree-1, they came out in a new order and left 1,057 of the tree stage's
# repair buffers idle, for a few leaves whose membership had changed.

# ---------------------------------------------------------------- layers

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
