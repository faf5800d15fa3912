# ============================================================================
# global_route.tcl  Global route on M2 to M6 with repair
# ============================================================================

source flow/rcs_quad/settings.tcl

quad_open $build/5_2_cts_repair.odb {SS FF}
set ::clock_tree_built 1
quad_constraints all

# ============================================================================
# Route
# ============================================================================

# M7 and above belong to the top, M1 carries the cells' own pins and rails
set_routing_layers -signal $route_bottom-$route_top -clock $clock_bottom-$route_top
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set congestion_report $build/reports/congestion.rpt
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
stop_on_overflow $congestion_report $build/5_3_global_route_congested.odb

# ============================================================================
# Repair on routed wires
# ============================================================================

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# Cells added or moved here are routed again alone
global_route -start_incremental
repair_design
repair_timing -setup_margin 0 -hold_margin $hold_margin -repair_tns 100
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $congestion_report -allow_congestion
stop_on_overflow $congestion_report $build/5_3_global_route_congested.odb

# ============================================================================
# Antennas and report
# ============================================================================

# The kit's technology LEF has no antenna rules, so there is nothing to
# repair. The check is run to show that.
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

write_db $build/5_3_global_route.odb
