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

# ============================================================================
# Port registers near their mean arrival
# ============================================================================

# The port budgets count from the mean clock arrival at the port registers,
# and each port register must arrive within 5% of the period of that mean.
# A port register on a slow branch of the tree moves to a nearby leaf whose
# registers arrive close to the mean (run r19: two at 63 ps over at SS).
set port_late  40.0
set port_reach 25.0
set leaf_room  4

set port_inputs {}
foreach port [get_ports -filter "direction == input" *] {
  if {[get_name $port] ni {clk scan_en}} {
    lappend port_inputs $port
  }
}
set port_registers {}
foreach pin [get_fanout -from $port_inputs -endpoints_only -flat] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  dict set port_registers [$inst getName] $inst
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  if {![get_property $pin is_port]} {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    dict set port_registers [$inst getName] $inst
  }
}

proc clock_arrival {inst} {
  return [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
}

set total 0.0
dict for {name inst} $port_registers {
  set total [expr {$total + [clock_arrival $inst]}]
}
set port_mean [expr {$total / [dict size $port_registers]}]

# Mean arrival of each leaf's registers
set leaf_arrival {}
foreach leaf $leaves {
  set sum   0.0
  set count 0
  foreach sink [[[$leaf findITerm Y] getNet] getITerms] {
    set sink_inst [$sink getInst]
    if {[[$sink_inst getMaster] isSequential] && ![[$sink_inst getMaster] isBlock]} {
      set sum [expr {$sum + [clock_arrival $sink_inst]}]
      incr count
    }
  }
  if {$count > 0} {
    dict set leaf_arrival [$leaf getName] [expr {$sum / $count}]
  }
}

# Registers are taken from the latest, at most leaf_room to one leaf
set late {}
dict for {name inst} $port_registers {
  lappend late [list $inst [clock_arrival $inst]]
}
set moved      0
set leaf_added {}
foreach entry [lsort -real -decreasing -index 1 $late] {
  lassign $entry inst arrival
  set name [$inst getName]
  if {$arrival - $port_mean <= $port_late} break

  set clock_pin [$inst findITerm CLK]
  set own_net   [$clock_pin getNet]
  lassign [$inst getLocation] x y
  set best     ""
  set best_gap inf
  foreach leaf $leaves {
    if {![dict exists $leaf_arrival [$leaf getName]]} continue
    if {[dict exists $leaf_added [$leaf getName]] && [dict get $leaf_added [$leaf getName]] >= $leaf_room} continue
    set net [[$leaf findITerm Y] getNet]
    if {$net eq $own_net} continue
    lassign [$leaf getLocation] leaf_x leaf_y
    if {[ord::dbu_to_microns [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]] > $port_reach} continue
    set gap [expr {abs([dict get $leaf_arrival [$leaf getName]] - $port_mean)}]
    if {$gap < $best_gap} {
      set best_gap $gap
      set best     $leaf
    }
  }
  if {$best eq ""} {
    puts [format "cts: port register %s at %+.1f ps, no leaf within %.0f um" $name [expr {$arrival - $port_mean}] $port_reach]
    continue
  }
  $clock_pin disconnect
  $clock_pin connect [[$best findITerm Y] getNet]
  dict incr leaf_added [$best getName]
  incr moved
  puts [format "cts: port register %s at %+.1f ps moved to %s" $name [expr {$arrival - $port_mean}] [$best getName]]
}
puts [format "cts: %d port registers, mean arrival %.1f ps at SS, %d moved" [dict size $port_registers] $port_mean $moved]

set latest 0.0
dict for {name inst} $port_registers {
  set latest [expr {max($latest, [clock_arrival $inst] - $port_mean)}]
}
puts [format "cts: latest port register %+.1f ps from the mean after the moves" $latest]

estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_worst_slack -max
report_tns
report_design_area

write_db $build/5_1_cts.odb
