# ----------------------------------------------------------------------------
# pre_cts.tcl
# Clock wire parasitics for tree synthesis
# ----------------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5 and
# above, so its wires are estimated with M5.
set_wire_rc -clock -layer M5
