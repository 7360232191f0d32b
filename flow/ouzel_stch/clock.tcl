# ============================================================================
# clock.tcl   Clock tree of ouzel_stch
# ============================================================================

# The tree, the SDC re-read with clock_tree_built set and the hold repair
# at both corners come with this step. Until then the flow ends at placement.
error "clock.tcl: the clock tree step is not part of the flow yet, the last stage is 3_place"
