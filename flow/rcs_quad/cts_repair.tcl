# ============================================================================
# cts_repair.tcl  Setup and hold repair on the built tree
# ============================================================================

source flow/rcs_quad/settings.tcl

quad_open $build/5_1_cts.odb {SS FF}
set_wire_rc -clock -layer $clock_layer

# Port delays count from the mean arrival at the registers, which the SDC
# finds only once the tree is marked as built
set ::clock_tree_built 1
quad_constraints all
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# ============================================================================
# Repair
# ============================================================================

# Hold is repaired at both corners with a margin for extraction and for
# flat timing with the top
set cells_before [llength [[ord::get_db_block] getInsts]]
repair_timing -setup_margin 0 -hold_margin $hold_margin -repair_tns 100
set cells_after  [llength [[ord::get_db_block] getInsts]]

detailed_placement
check_placement -verbose

# ============================================================================
# Report
# ============================================================================

# Hold buffers, all of them and those that feed a bank input
set hold_cells 0
set bank_hold  0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match hold* [$inst getName]]} continue
  incr hold_cells
  foreach sink [[[$inst findITerm Y] getNet] getITerms] {
    if {[[[$sink getInst] getMaster] isBlock]} {
      incr bank_hold
    }
  }
}
puts "cts_repair: cells $cells_before before repair, $cells_after after"
puts "cts_repair: hold buffers $hold_cells, of which $bank_hold drive a bank input"

estimate_parasitics -placement
foreach scene {SS FF} {
  puts "cts_repair: scene $scene"
  report_checks -path_delay max -scenes $scene -format slack_only
  report_checks -path_delay min -scenes $scene -format slack_only
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_clock_skew
report_design_area

write_db $build/5_2_cts_repair.odb
