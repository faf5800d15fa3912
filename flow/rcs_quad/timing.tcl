# ============================================================================
# timing.tcl  Timing of one mode at one corner
# ============================================================================

source flow/rcs_quad/settings.tcl
source flow/common/paths.tcl
source flow/common/names.tcl

set mode   $::env(STAGE_MODE)
set corner $::env(STAGE_CORNER)

# The placed database by default, or the routed one named by STAGE_DB
if {[info exists ::env(STAGE_DB)]} {
  set stage  $::env(STAGE_DB)
  set report $build/reports/timing_${stage}_${mode}_${corner}.rpt
} else {
  set stage  4_3_place
  set report $build/reports/timing_${mode}_${corner}.rpt
}

quad_open $build/$stage.odb $corner

# A routed database is timed through its tree on extracted wires
if {$stage eq "4_3_place"} {
  quad_constraints $mode
  estimate_parasitics -placement
} else {
  # The final extraction's SPEF; an extraction in this session would reach
  # the timer without its wire resistance
  set spef $build/spef/SS.spef
  if {$stage ne "6_final" || ![file exists $spef]} {
    error "timing.tcl: a routed stage is timed on $spef, from the final database only"
  }
  set ::clock_tree_built 1
  asap7_rename_instance_nets [ord::get_db_block]
  read_spef $spef
  quad_constraints $mode
}

# Summary
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns  [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
set summary   [format "timing %-5s %s  setup WNS %8.1f ps TNS %10.1f ps  hold WNS %7.1f ps TNS %9.1f ps" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
puts $summary

set file [open $report w]
puts $file $summary
puts $file "\nWorst setup endpoints (slack ps, depth, start -> end)"
puts $file [report_path_depth max 20]
puts $file "\nWorst hold endpoints (slack ps, depth, start -> end)"
puts $file [report_path_depth min 10]
close $file

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
check_setup -verbose >> $report
