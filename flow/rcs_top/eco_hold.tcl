# ============================================================================
# eco_hold.tcl  Second ECO pass on the routed top: hold on the new wires
# ============================================================================

set eco_pass hold
source flow/rcs_top/eco.tcl
