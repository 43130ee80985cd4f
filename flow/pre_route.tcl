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
split_leaves 30 500 25
global_connect
detailed_placement
estimate_parasitics -placement
repeat_long_clock_inputs 65
check_placement -verbose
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
repeat_long_clock_inputs 65
remove_idle_clock_buffers
estimate_parasitics -placement
report_leaves "before routing" 12

# The chains are not stitched again here. Restitched after this pass on run
# tree-1, they came out in a new order and left 1,057 of the tree stage's
# repair buffers idle, for a few leaves whose membership had changed.

# ---------------------------------------------------------------- layers

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
