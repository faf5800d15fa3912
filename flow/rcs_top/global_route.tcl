# ============================================================================
# global_route.tcl  Global route on M2 to M7 with repair
# ============================================================================

source flow/rcs_top/load.tcl
source flow/rcs_top/fences.tcl

read_db $top_build/5_2_cts_repair.odb
asap7_read_liberty {SS FF} $flavours {fakeram7_256x32} $quad_libs
asap7_dont_use
asap7_wire_rc
set ::clock_tree_built 1
top_read_sdc all

# ============================================================================
# Route
# ============================================================================

# M7 is the top layer, with its reserved bands held by obstructions since
# the floorplan. M8 and M9 carry power only.
set_routing_layers -signal M2-M7 -clock M4-M7
foreach layer {M2 M3 M4 M5 M6 M7} {
  set_global_routing_layer_adjustment $layer 0.25
}

file mkdir $top_build/reports
set congestion_report $top_build/reports/congestion.rpt
file delete -force $congestion_report
pin_access
global_route -congestion_report_file $congestion_report -allow_congestion -verbose

# A congested design is not detail routed: the stage stops here, with the
# database kept for the congestion map. The router writes its report only
# where it finds overflow.
proc stop_on_overflow {report database} {
  if {![file exists $report] || [file size $report] == 0} {
    puts "global_route: no overflow"
    return
  }
  write_db $database
  error "global_route: overflow, see $report and $database"
}
stop_on_overflow $congestion_report $top_build/5_3_global_route_congested.odb

# ============================================================================
# Repair on routed wires
# ============================================================================

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# Cells added or moved here are routed again alone
set before [cells_by_name]
global_route -start_incremental
# The scan enable tree is repaired here too, on routed wires and with its
# case analysis lifted, since repair_design leaves a constant net alone. In
# run r08 only the placement's repair had seen it, and its nets reached 489 ps
# of slew once routed, one of them still 456 ps after the routed ECO. The
# margin covers the routed wires' detours.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 15
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup_margin 0 -hold_margin 10 -repair_tns 100
set_case_analysis 1 [get_ports scan_en]
repair_timing -hold -hold_margin 10
set_case_analysis 0 [get_ports scan_en]
adopt_new_cells $before
legalize_or_stop $top_build/5_3_global_route_failed.odb
check_placement -verbose
global_route -end_incremental -congestion_report_file $congestion_report -allow_congestion
stop_on_overflow $congestion_report $top_build/5_3_global_route_congested.odb

# ============================================================================
# Report
# ============================================================================

# The kit's technology LEF has no antenna rules. The check is run to show
# that there is nothing to repair.
check_antennas

estimate_parasitics -global_routing
foreach scene {SS FF} {
  puts "global_route: scene $scene"
  report_checks -path_delay max -scenes $scene -format slack_only
  report_checks -path_delay min -scenes $scene -format slack_only
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_design_area

write_db $top_build/5_3_global_route.odb
