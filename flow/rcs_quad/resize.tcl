# ============================================================================
# resize.tcl  Port buffers, electrical and setup repair after placement
# ============================================================================

source flow/rcs_quad/settings.tcl

quad_open $build/4_1_global_place.odb {SS FF}
quad_constraints all

# repair_design leaves a constant net alone, so the scan enable tree is built
# with its case analysis lifted, and timing is then repaired with it in place
unset_case_analysis [get_ports scan_en]
buffer_ports
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]

estimate_parasitics -placement
repair_timing -setup -repair_tns 100

report_worst_slack -max
report_tns
report_design_area

write_db $build/4_2_resize.odb
