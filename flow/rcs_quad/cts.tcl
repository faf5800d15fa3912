# ============================================================================
# cts.tcl  Clock tree with early bank clocks
# ============================================================================

source flow/rcs_quad/settings.tcl

quad_open $build/4_3_place.odb SS
quad_constraints all

set block [ord::get_db_block]

# The platform's clock wire estimate (51 ohm/um) is nearly three times M5's
set_wire_rc -clock -layer $clock_layer

# ============================================================================
# Banks off the tree
# ============================================================================

# The tree builder would put the banks on a macro tree of their own, clocked
# apart from their wrapper registers. They are taken off and hung on the
# register tree once it is built.
set bank_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    dict set bank_clocks [$inst getName] $pin
    $pin disconnect
  }
}

# ============================================================================
# Tree
# ============================================================================

clock_tree_synthesis \
  -buf_list               $clock_buffers \
  -root_buf               $clock_root \
  -sink_clustering_enable \
  -repair_clock_nets

# ============================================================================
# Banks on the tree
# ============================================================================

# Each bank clock pin is hung above the leaf buffer nearest to it, by
# bank_lead buffer stages, so the bank is clocked ahead of its wrapper
# registers. The 63 ps of hold at a bank input (50 ps derated plus
# uncertainty) is then met by the register's clock to output and that lead,
# not by hold buffers. The bank's input paths have a third of a cycle spare.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  foreach sink [[[$inst findITerm Y] getNet] getITerms] {
    if {[[[$sink getInst] getMaster] isSequential]} {
      lappend leaves $inst
      break
    }
  }
}

dict for {name pin} $bank_clocks {
  lassign [$pin getAvgXY] found pin_x pin_y
  set nearest  ""
  set distance inf
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set d [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$d < $distance} {
      set distance $d
      set nearest  $leaf
    }
  }

  # Up the tree from the leaf buffer
  set early_net [[$nearest findITerm A] getNet]
  for {set stage 1} {$stage < $bank_lead} {incr stage} {
    set driver [$early_net getFirstOutput]
    if {$driver eq "NULL"} break
    set early_net [[[$driver getInst] findITerm A] getNet]
  }
  $pin connect $early_net
  puts [format "cts: %s clock on %s, %d stages above leaf %s at %.1f um" \
    $name [$early_net getName] $bank_lead [$nearest getName] [ord::dbu_to_microns $distance]]
}

# ============================================================================
# Legalize and report
# ============================================================================

detailed_placement
check_placement -verbose

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_worst_slack -max
report_tns
report_design_area

write_db $build/5_1_cts.odb
