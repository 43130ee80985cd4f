# ----------------------------------------------------------------------------
# final_rc.tcl
# Resistance of the M8 and M9 power layers
# ----------------------------------------------------------------------------

# The platform leaves M8 and M9 without resistance, which stops the drop analysis
# of the final report (PSM-0021). These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
