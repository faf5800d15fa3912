# ============================================================================
# repair.tcl  Electrical and setup repair, legalization
# ============================================================================

source flow/rcs_top/load.tcl

top_read_db 4_2_chains SS
top_read_sdc all
asap7_dont_use
asap7_wire_rc
set_routing_layers -signal M2-M7 -clock M4-M7

# ============================================================================
# Repair and legalization
# ============================================================================

# repair_design leaves a constant net alone, so the scan enable tree is built
# with its case analysis lifted
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement

estimate_parasitics -placement
sta::redirect_file_begin $top_build/4_place.lines
puts "== placed (4_place, mode all, SS, placement parasitics)"
report_design_area
report_cell_usage
report_worst_slack -max
report_tns
sta::redirect_file_end

write_db $top_build/4_place.odb
