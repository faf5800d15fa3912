# ============================================================================
# synth_canonicalize.tcl  Black box instances without parameters
# ============================================================================

# The slang reader hands the partition instances the generate variables of
# the black box's body (c and d) as parameters, and the netlist reader of
# the later stages rejects a parameter on a cell.
setparam -unset c -unset d t:rcs_quad
