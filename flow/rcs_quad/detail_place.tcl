# ============================================================================
# detail_place.tcl  Legal placement
# ============================================================================

source flow/rcs_quad/settings.tcl

quad_open $build/4_2_resize.odb SS

detailed_placement
optimize_mirroring
check_placement -verbose

quad_constraints all
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

write_db $build/4_3_place.odb
