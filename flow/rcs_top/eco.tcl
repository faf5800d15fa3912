# ============================================================================
# eco.tcl  Slew and hold repair on the routed top
# ============================================================================

source flow/rcs_top/load.tcl
source flow/rcs_top/fences.tcl
source flow/common/names.tcl

read_db $top_build/5_4_route.odb
asap7_read_liberty {SS FF} $flavours {fakeram7_256x32} $quad_libs
asap7_dont_use
asap7_wire_rc
set ::clock_tree_built 1
top_read_sdc all

set block [ord::get_db_block]

# ============================================================================
# Extracted wires
# ============================================================================

# Extracted in a session of its own, as the final extraction is. Both ECO
# runs that extracted in their own session read more than a million
# violations in the detailed route after it.
set spef_dir $top_build/eco_spef
exec env EXTRACT_DB=$top_build/5_4_route.odb EXTRACT_DIR=$spef_dir EXTRACT_CORNERS=SS \
  openroad -exit -no_init -threads 4 flow/common/extract.tcl > $top_build/5_5_eco_extract.log 2>@1
set renamed_nets [asap7_rename_instance_nets $block]
read_spef -corner SS $spef_dir/SS.spef
read_spef -corner FF $spef_dir/SS.spef

puts "eco: routed database"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# ============================================================================
# Repair
# ============================================================================

# Every cell with its master and place, so that only new and changed cells
# move and only their nets lose their wires
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Fill cells are kept with their places, so that the fill under the routed
# wires stays as it was; new fill goes only where a changed cell left room
set fill {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match FILLER* $master_name] && ![string match DECAP* $master_name]} continue
  lappend fill [list [$inst getName] $master_name [$inst getLocation] [$inst getOrient]]
  dict unset before [$inst getName]
  odb::dbInst_destroy $inst
}
puts "eco: [llength $fill] fill cells taken out"
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

# A register that legalization took far from its leaf buffer gets a long
# clock wire of its own (75 um and 71 ps of slew at TT in run r08). Such a
# register moves to the leaf nearest to it, ahead of the hold repair.
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]]} {
    lappend leaves $inst
  }
}
set far_limit [ord::microns_to_dbu 30.0]
set far_sinks {}
foreach leaf $leaves {
  lassign [$leaf getLocation] leaf_x leaf_y
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isSequential]} continue
    lassign [$inst getLocation] x y
    if {abs($x - $leaf_x) + abs($y - $leaf_y) > $far_limit} {
      lappend far_sinks $iterm
    }
  }
}
set clock_nets {}
foreach iterm $far_sinks {
  lassign [[$iterm getInst] getLocation] x y
  set nearest  ""
  set distance inf
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set d [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
    if {$d < $distance} {
      set distance $d
      set nearest  $leaf
    }
  }
  set old_net [$iterm getNet]
  set new_net [[$nearest findITerm Y] getNet]
  if {$new_net eq $old_net} continue
  $iterm disconnect
  $iterm connect $new_net
  lappend clock_nets $old_net $new_net
  puts "eco: [[$iterm getInst] getName] moves from [$old_net getName] to [$new_net getName]"
}

# repair_design leaves a constant net alone, so the scan enable tree is
# repaired with its case analysis lifted
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -hold -hold_margin 4
set_case_analysis 1 [get_ports scan_en]
repair_timing -hold -hold_margin 4
set_case_analysis 0 [get_ports scan_en]

# Hold buffers at a port stand on the port itself, below the core's first
# row: moved into the core, they join the south band's group as a buffer
# there must (in the first ECO run on the corrected views, five such buffers
# at chan_done_data inputs joined no group and could not be legalized)
set core [$block getCoreArea]
set clamped 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  set new_x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set new_y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  if {$new_x != $x || $new_y != $y} {
    $inst setLocation $new_x $new_y
    incr clamped
  }
}
puts "eco: $clamped new cells moved into the core"
adopt_new_cells $before

# Unchanged cells are locked while the new ones are legalized
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  if {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
legalize_or_stop $top_build/5_5_eco_failed.odb
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set touched {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
foreach net $clock_nets {
  dict set touched [$net getName] $net
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}


puts "eco: $changed cells new, resized or moved, [dict size $touched] nets routed again"
global_route -end_incremental

# ============================================================================
# Route
# ============================================================================

# The fill goes back after the route, so that the router sees the cells
# as they were routed

file mkdir $top_build/reports
detailed_route -output_drc $top_build/reports/eco_drc.rpt -verbose 1

# ============================================================================
# Fill
# ============================================================================

# Old fill back, except where a new, resized or moved cell stands now. The
# gaps around changed cells are then filled site by site, since the filler
# placer does not see fill that is put back.
set db [ord::get_db]
set windows {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  set box [$inst getBBox]
  lappend windows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] old_master old_location
    set master [$db findMaster $old_master]
    lassign $old_location x y
    lappend windows [list $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}]]
  }
}
set changed_windows $windows

set restored 0
set dropped  0
foreach entry $fill {
  lassign $entry name master_name location orient
  set master [$db findMaster $master_name]
  lassign $location x y
  set x_high [expr {$x + [$master getWidth]}]
  set y_high [expr {$y + [$master getHeight]}]
  set clash 0
  foreach window $changed_windows {
    lassign $window left bottom right top
    if {$x < $right && $x_high > $left && $y < $top && $y_high > $bottom} {
      set clash 1
      break
    }
  }
  if {$clash} {
    lappend windows [list $x $y $x_high $y_high]
    incr dropped
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
puts "eco: $restored fill cells back in place, $dropped left out"

# Cells by row, as x ranges
set occupied {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
set rows {}
foreach row [$block getRows] {
  dict set rows [lindex [$row getOrigin] 1] $row
}
set gap_master [$db findMaster FILLERxp5_ASAP7_75t_R]
set site_width [$gap_master getWidth]
set gap_cells 0
foreach window $windows {
  lassign $window left bottom right top
  dict for {row_y row} $rows {
    if {$row_y < $bottom || $row_y >= $top} continue
    set row_x [lindex [$row getOrigin] 0]
    set first [expr {$row_x + (($left - $row_x) / $site_width) * $site_width}]
    for {set x $first} {$x < $right} {incr x $site_width} {
      set free 1
      if {[dict exists $occupied $row_y]} {
        foreach range [dict get $occupied $row_y] {
          lassign $range x_low x_high
          if {$x < $x_high && $x + $site_width > $x_low} {
            set free 0
            break
          }
        }
      }
      if {!$free} continue
      set inst [odb::dbInst_create $block $gap_master ECO_FILLER_$gap_cells]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $row_y
      $inst setPlacementStatus PLACED
      dict lappend occupied $row_y [list $x [expr {$x + $site_width}]]
      incr gap_cells
    }
  }
}
puts "eco: $gap_cells one-site fillers in the gaps"
global_connect
check_placement -verbose

asap7_restore_net_names $renamed_nets
write_db $top_build/5_5_eco.odb
