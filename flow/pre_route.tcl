# ----------------------------------------------------------------------------
# pre_route.tcl
# Scan enable tree, global routing layers and adjustments
# ----------------------------------------------------------------------------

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

# ---------------------------------------------------------------- layers

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
