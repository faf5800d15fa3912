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

# ============================================================================
# Slew on extracted wires
# ============================================================================

# repair_design in this session times the nets it changes on wire load
# models, since no wire estimate is loaded, and it leaves a constant net
# alone, so the first ECO on the corrected views left 28 pins over the slew
# limit at SS and 40 at FF, scan enable nets among them. Here the pins over
# 90% of the limit are found on the extracted wires with the scan enable's
# case analysis lifted. A buffer that drives them is made stronger, which
# keeps its wires and their SPEF; the largest buffer, or any other cell,
# gets a buffer for the farther half of its loads instead.
set slew_target_ps 288
set stronger {
  BUFx2 BUFx6f BUFx3 BUFx6f BUFx4 BUFx12f BUFx4f BUFx12f BUFx5 BUFx12f
  BUFx6f BUFx12f BUFx8 BUFx16f BUFx10 BUFx16f BUFx12 BUFx24 BUFx12f BUFx24
  BUFx16f BUFx24
}
proc slew_drivers {target_ps} {
  set_max_transition $target_ps [current_design]
  with_output_to_variable report {
    report_check_types -max_slew -violators
  }
  set_max_transition 320 [current_design]
  set drivers {}
  foreach line [split $report "\n"] {
    if {![string match "*VIOLATED*" $line]} continue
    set pin [get_pins -quiet [string map [list "\[" "\\\[" "\]" "\\\]"] [lindex $line 0]]]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      dict set drivers [get_full_name $driver] $driver
    }
  }
  return $drivers
}
unset_case_analysis [get_ports scan_en]
set slew_buffers 0
set slew_resized 0
set slew_done {}
for {set round 1} {$round <= 2} {incr round} {
  set drivers [slew_drivers $slew_target_ps]
  puts "eco: slew round $round, [dict size $drivers] drivers over $slew_target_ps ps"
  dict for {driver_name driver_pin} $drivers {
    if {[dict exists $slew_done $driver_name]} continue
    dict set slew_done $driver_name 1
    set cell  [get_cells -of_objects $driver_pin]
    set inst  [sta::sta_to_db_inst $cell]
    set master_name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} continue
    lassign [split [string map {_ASAP7_75t_ |} $master_name] |] kind flavour
    if {[dict exists $stronger $kind]} {
      replace_cell $cell [dict get $stronger $kind]_ASAP7_75t_$flavour
      incr slew_resized
      puts "eco: $master_name [get_full_name $cell] -> [dict get $stronger $kind]_ASAP7_75t_$flavour"
      continue
    }
    # The farther half of the loads gets a buffer of its own
    set net [get_nets -of_objects $driver_pin]
    lassign [$inst getLocation] x0 y0
    set loads {}
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set load_inst [sta::sta_to_db_inst [get_cells -of_objects $load]]
      lassign [$load_inst getLocation] x y
      lappend loads [list [expr {abs($x - $x0) + abs($y - $y0)}] $load $x $y]
    }
    if {[llength $loads] < 4} continue
    set loads [lsort -real -decreasing -index 0 $loads]
    set far [lrange $loads 0 [expr {[llength $loads] / 2 - 1}]]
    set sum_x 0
    set sum_y 0
    foreach entry $far {
      incr sum_x [lindex $entry 2]
      incr sum_y [lindex $entry 3]
    }
    set count [llength $far]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -net $net \
      -load_pins [lmap entry $far {lindex $entry 1}] \
      -location [list [ord::dbu_to_microns [expr {$sum_x / $count}]] [ord::dbu_to_microns [expr {$sum_y / $count}]]] \
      -buffer_name eco_slew_$slew_buffers -net_name eco_slew_net_$slew_buffers
    puts "eco: $master_name [get_full_name $cell]: $count of [llength $loads] loads behind eco_slew_$slew_buffers"
    incr slew_buffers
  }
}
set_case_analysis 0 [get_ports scan_en]
puts "eco: $slew_resized drivers made stronger, $slew_buffers buffers for far loads"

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
set slow_sink_ps 50.0
set slow_sinks {}
set far_sinks {}
foreach leaf $leaves {
  lassign [$leaf getLocation] leaf_x leaf_y
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isSequential]} continue
    lassign [$inst getLocation] x y
    if {abs($x - $leaf_x) + abs($y - $leaf_y) > $far_limit} {
      lappend far_sinks $iterm
      continue
    }
    # A sink on a slow branch of its leaf's routed net (71.6 ps at TT against
    # 29 ps on the rest of the net, six registers of one leaf, first ECO on
    # the corrected views) moves to another leaf
    set clock_pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$clock_pin ne "" && [get_property $clock_pin slew_max] > $slow_sink_ps} {
      lappend far_sinks $iterm
      dict set slow_sinks [$inst getName] 1
    }
  }
}
set clock_nets {}
foreach iterm $far_sinks {
  lassign [[$iterm getInst] getLocation] x y
  set nearest  ""
  set distance inf
  set own_net [$iterm getNet]
  set slow [dict exists $slow_sinks [[$iterm getInst] getName]]
  foreach leaf $leaves {
    if {$slow && [[$leaf findITerm Y] getNet] eq $own_net} continue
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

# The stock repair_design is not run here: with no wire estimate loaded it
# times on wire load models, and after the slew repair above it strung 178
# BUFx2 repeaters 144 um apart on 120 nets (up to 745 ps of slew, second
# ECO run on the corrected views). Slew is repaired above on the extracted
# wires.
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
# New and resized cells keep a site free on each side, so that a stronger
# buffer next to an unchanged cell leaves that cell's pins an access point
# (the detailed route stopped with DRT-1231 at a scan enable pin without it)
set padded {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} continue
  lappend padded $inst
}
if {[llength $padded]} {
  set padded_cells {}
  foreach inst $padded {
    lappend padded_cells {*}[get_cells [$inst getName]]
  }
  set_placement_padding -instances $padded_cells -left 1 -right 1
}
puts "eco: [llength $padded] new or resized cells padded by one site"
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
