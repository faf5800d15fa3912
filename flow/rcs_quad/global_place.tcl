# ============================================================================
# global_place.tcl  Timing driven global placement and scan stitching
# ============================================================================

source flow/rcs_quad/settings.tcl

quad_open $build/3_pdn.odb SS
quad_constraints all
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

# Synthesis buffers go, repair buffers the placed nets again
remove_buffers

global_placement -timing_driven -routability_driven -density $place_density

# Chains follow the placed flops
file mkdir $build/reports
scan_stitch scan_in scan_out $chain_limit $build/reports/scan_chains.txt

write_db $build/4_1_global_place.odb
