# ============================================================================
# eco.tcl   Engineering change rounds on the routed database
# ============================================================================

# ECO rounds work on the routed database, which the flow does not build yet.
error "eco.tcl: there is no routed database to change yet, the last stage is 3_place"
