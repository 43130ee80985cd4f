# ----------------------------------------------------------------------------
# floorplan_bad_layers.mk
# Bad flow settings: signals allowed on M8 and M9
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M9
