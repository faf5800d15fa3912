# ============================================================================
# eco_slew.tcl  First ECO pass on the routed top: slew and slow clock sinks
# ============================================================================

set eco_pass slew
source flow/rcs_top/eco.tcl
