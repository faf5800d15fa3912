# ============================================================================
# cts_repair.tcl  Setup and hold repair on the built tree
# ============================================================================

source flow/rcs_top/load.tcl
source flow/rcs_top/fences.tcl

read_db $top_build/5_1_early.odb
asap7_read_liberty {SS FF} $flavours {fakeram7_256x32} $quad_libs
asap7_dont_use
asap7_wire_rc
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7

# Port delays count from the mean arrival at the registers, which the SDC
# finds only once the tree is marked as built
set ::clock_tree_built 1
top_read_sdc all
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# ============================================================================
# Repair
# ============================================================================

# Cells before repair, for the fences
set before [cells_by_name]

# Hold is repaired at both corners with a margin for extraction
set hold_margin  10
set cells_before [llength [[ord::get_db_block] getInsts]]
repair_timing -setup_margin 0 -hold_margin $hold_margin -repair_tns 100

# Shift paths are timed only with the scan enable at 1, and the scan enable
# itself never switches in a timed mode, so its own paths are left untimed
set_case_analysis 1 [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
set cells_after  [llength [[ord::get_db_block] getInsts]]

adopt_new_cells $before
legalize_or_stop $top_build/5_2_cts_repair_failed.odb
check_placement -verbose

# ============================================================================
# Report
# ============================================================================

# Hold buffers, all of them and those that feed an SRAM or partition input
set hold_cells  0
set macro_hold  0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match hold* [$inst getName]]} continue
  incr hold_cells
  foreach sink [[[$inst findITerm Y] getNet] getITerms] {
    if {[[[$sink getInst] getMaster] isBlock]} {
      incr macro_hold
    }
  }
}
puts "cts_repair: cells $cells_before before repair, $cells_after after"
puts "cts_repair: hold buffers $hold_cells, of which $macro_hold drive an SRAM or partition input"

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

write_db $top_build/5_2_cts_repair.odb
