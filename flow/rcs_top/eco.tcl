# ============================================================================
# eco.tcl  Slew, setup and hold repair on the routed top
# ============================================================================

# Sourced by eco_slew.tcl (eco_pass slew) and eco_hold.tcl (eco_pass hold).
# The slew pass repairs slew and then setup on the extracted wires of the
# routed database, moves slow clock sinks to another leaf and routes what it
# changed. The hold pass extracts that result again, so that hold is
# repaired on the new clock connections and new buffers with their wires (in
# the third ECO attempt on the corrected views, a register moved to another
# leaf missed hold by 1.5 ps at FF, timed on its new clock connection
# without wires).

source flow/rcs_top/load.tcl
source flow/rcs_top/fences.tcl
source flow/common/names.tcl

if {$eco_pass eq "slew"} {
  set eco_input  $top_build/5_4_route.odb
  set eco_output $top_build/5_5_eco_slew.odb
} elseif {$eco_pass eq "hold"} {
  set eco_input  $top_build/5_5_eco_slew.odb
  set eco_output $top_build/5_6_eco_hold.odb
} else {
  error "eco.tcl: eco_pass is slew or hold, not $eco_pass"
}
puts "eco: pass $eco_pass, $eco_input to $eco_output"

read_db $eco_input
asap7_read_liberty {SS FF} $flavours {fakeram7_256x32} $quad_libs
asap7_dont_use
asap7_wire_rc
set ::clock_tree_built 1

set block [ord::get_db_block]

# ============================================================================
# Extracted wires
# ============================================================================

# Extracted in a session of its own, as the final extraction is. Both ECO
# runs that extracted in their own session read more than a million
# violations in the detailed route after it.
set spef_dir $top_build/eco_spef_$eco_pass
exec env EXTRACT_DB=$eco_input EXTRACT_DIR=$spef_dir EXTRACT_CORNERS=SS \
  openroad -exit -no_init -threads 4 flow/common/extract.tcl > $top_build/eco_${eco_pass}_extract.log 2>@1
set renamed_nets [asap7_rename_instance_nets $block]
read_spef -corner SS $spef_dir/SS.spef
read_spef -corner FF $spef_dir/SS.spef

# The constraints are read after the wires. The port budgets count from the
# register whose clock arrival is nearest the mean, chosen when the SDC is
# read (at_mean_arrival), so an SDC read before read_spef picks that register
# on clock nets without wires. In run r17 that register's arrival at FF was
# 13 ps from the mean on the extracted wires, and the hold pass saw the
# partitions' channel inputs at +3.9 ps where sign-off read -8.9 ps.
top_read_sdc all

puts "eco: $eco_input on its extracted wires"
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
# case analysis lifted, and their drivers are repaired:
# * a buffer or inverter becomes the next stronger one, which keeps its
#   wires and their SPEF, in any round;
# * a buffer or inverter with a load more than 80 um away gets instead a
#   repeater halfway to the loads beyond half that distance;
# * the largest buffer gets a buffer for the farther half of its loads,
#   placed at their centroid;
# * any other driver (a gate, a register, a partition's output) gets a
#   strong buffer beside its pin for the loads more than 10 um away. A
#   buffer at the far loads' centroid behind such a driver left a long wire
#   on the weak gate (up to 493 ps behind INVx4 gates in u_config, third
#   ECO attempt on the corrected views).
# A driver gets at most one buffer. Nets of new buffers carry no extracted
# wires in this session; the hold pass repairs them on its own extraction.
set slew_target_ps 288
set stronger {
  BUFx2 BUFx6f BUFx3 BUFx6f BUFx4 BUFx12f BUFx4f BUFx12f BUFx5 BUFx12f
  BUFx6f BUFx12f BUFx8 BUFx16f BUFx10 BUFx16f BUFx12 BUFx24 BUFx12f BUFx24
  BUFx16f BUFx24
  INVx1 INVx3 INVx2 INVx5 INVx3 INVx6 INVx4 INVx8 INVx5 INVx11 INVx6 INVx11
  INVx8 INVx13 INVx11 INVx13
}
set near_limit [ord::microns_to_dbu 10.0]
proc slew_drivers {target_ps} {
  set_max_transition $target_ps [current_design]
  with_output_to_variable report {
    report_check_types -max_slew -violators
  }
  set_max_transition 320 [current_design]
  set drivers {}
  foreach line [split $report "\n"] {
    if {![string match "*VIOLATED*" $line]} continue
    # A partition's bus pin is found by its plain name, a flat cell's pin
    # (an instance name with brackets) by the escaped one
    set name [lindex $line 0]
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_pins -quiet [string map [list "\[" "\\\[" "\]" "\\\]"] $name]]
    }
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      error "eco: slew report names pin $name, which the session does not find"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      dict set drivers [get_full_name $driver] $driver
    }
  }
  return $drivers
}
# Place of a pin, in DBU
proc pin_place {pin} {
  set inst  [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  if {$iterm ne "NULL"} {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      return [list $x $y]
    }
  }
  return [$inst getLocation]
}
# Distance to a driver's farthest load, in DBU
proc far_load {driver_pin} {
  lassign [pin_place $driver_pin] x0 y0
  set farthest 0
  foreach load [get_pins -of_objects [get_nets -of_objects $driver_pin] -filter "direction == input"] {
    lassign [pin_place $load] x y
    set farthest [expr {max($farthest, abs($x - $x0) + abs($y - $y0))}]
  }
  return $farthest
}
# A place outside every SRAM and partition, the nearest edge of the one it
# falls in plus 2 um
proc outside_blocks {x y} {
  set margin [ord::microns_to_dbu 2.0]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
    set moves [list \
      [list [expr {$x - [$box xMin] + $margin}] [expr {[$box xMin] - $margin}] $y] \
      [list [expr {[$box xMax] - $x + $margin}] [expr {[$box xMax] + $margin}] $y] \
      [list [expr {$y - [$box yMin] + $margin}] $x [expr {[$box yMin] - $margin}]] \
      [list [expr {[$box yMax] - $y + $margin}] $x [expr {[$box yMax] + $margin}]]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] cost x y
  }
  return [list $x $y]
}
# A buffer or inverter whose farthest load lies beyond this distance drives
# a long wire, whose slew a stronger cell hardly changes: in run r17,
# place8839 drove place8838 170 um away, and going from BUFx6f to BUFx24
# left the load pin at 326.5 ps. Such a driver gets a repeater instead.
set repeat_limit [ord::microns_to_dbu 80.0]
unset_case_analysis [get_ports scan_en]
set slew_buffers 0
set slew_resized 0
set slew_buffered {}
set slew_rounds [expr {$eco_pass eq "slew" ? 3 : 2}]
for {set round 1} {$round <= $slew_rounds} {incr round} {
  set drivers [slew_drivers $slew_target_ps]
  puts "eco: slew round $round, [dict size $drivers] drivers over $slew_target_ps ps"
  dict for {driver_name driver_pin} $drivers {
    if {[dict exists $slew_buffered $driver_name]} continue
    set cell  [get_cells -of_objects $driver_pin]
    set inst  [sta::sta_to_db_inst $cell]
    set master_name [[$inst getMaster] getName]
    lassign [split [string map {_ASAP7_75t_ |} $master_name] |] kind flavour
    if {[dict exists $stronger $kind] && [far_load $driver_pin] <= $repeat_limit} {
      replace_cell $cell [dict get $stronger $kind]_ASAP7_75t_$flavour
      incr slew_resized
      puts "eco: $master_name [get_full_name $cell] -> [dict get $stronger $kind]_ASAP7_75t_$flavour"
      continue
    }
    dict set slew_buffered $driver_name 1
    set net [get_nets -of_objects $driver_pin]
    lassign [pin_place $driver_pin] x0 y0
    set loads {}
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      lassign [pin_place $load] x y
      lappend loads [list [expr {abs($x - $x0) + abs($y - $y0)}] $load $x $y]
    }
    set loads [lsort -real -decreasing -index 0 $loads]
    if {[dict exists $stronger $kind]} {
      # A long wire: the loads beyond half the farthest distance, behind a
      # repeater halfway to their centroid
      set half [expr {[lindex $loads 0 0] / 2}]
      set far {}
      set sum_x 0
      set sum_y 0
      foreach entry $loads {
        if {[lindex $entry 0] < $half} continue
        lappend far $entry
        incr sum_x [lindex $entry 2]
        incr sum_y [lindex $entry 3]
      }
      set count [llength $far]
      lassign [outside_blocks [expr {($x0 + $sum_x / $count) / 2}] [expr {($y0 + $sum_y / $count) / 2}]] place_x place_y
      set buffer_cell BUFx12f_ASAP7_75t_R
    } elseif {[string match BUFx24* $master_name]} {
      # The farther half, at its centroid
      if {[llength $loads] < 4} continue
      set far [lrange $loads 0 [expr {[llength $loads] / 2 - 1}]]
      set sum_x 0
      set sum_y 0
      foreach entry $far {
        incr sum_x [lindex $entry 2]
        incr sum_y [lindex $entry 3]
      }
      set count [llength $far]
      set place_x [expr {$sum_x / $count}]
      set place_y [expr {$sum_y / $count}]
      set buffer_cell BUFx12f_ASAP7_75t_R
    } else {
      # The loads beyond 10 um, from beside the driver
      set far {}
      foreach entry $loads {
        if {[lindex $entry 0] > $near_limit} {
          lappend far $entry
        }
      }
      if {[llength $far] == 0} continue
      set place_x $x0
      set place_y $y0
      set buffer_cell BUFx16f_ASAP7_75t_R
    }
    insert_buffer -buffer_cell $buffer_cell -net $net \
      -load_pins [lmap entry $far {lindex $entry 1}] \
      -location [list [ord::dbu_to_microns $place_x] [ord::dbu_to_microns $place_y]] \
      -buffer_name eco_${eco_pass}_$slew_buffers -net_name eco_${eco_pass}_net_$slew_buffers
    puts "eco: $master_name [get_full_name $driver_pin]: [llength $far] of [llength $loads] loads behind eco_${eco_pass}_$slew_buffers ($buffer_cell)"
    incr slew_buffers
  }
}
set_case_analysis 0 [get_ports scan_en]
puts "eco: $slew_resized drivers made stronger, $slew_buffers buffers for far loads"
report_check_types -max_slew -violators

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

# Setup is repaired in the slew pass, after the slew repair and on the same
# extracted wires. The cells that it adds or resizes are timed without wires
# in this session, hence the margin; the hold pass extracts them.
if {$eco_pass eq "slew"} {
  repair_timing -setup -setup_margin 10 -skip_gate_cloning
  report_worst_slack -max
}

# The stock repair_design is not run here: with no wire estimate loaded it
# times on wire load models, and after the slew repair above it strung 178
# BUFx2 repeaters 144 um apart on 120 nets (up to 745 ps of slew, second
# ECO run on the corrected views). Slew is repaired above on the extracted
# wires.
# Hold is repaired in the hold pass only, on the extraction of the slew
# pass's result, in both scan enable states
if {$eco_pass eq "hold"} {
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -hold -hold_margin 4
  set_case_analysis 1 [get_ports scan_en]
  repair_timing -hold -hold_margin 4
  set_case_analysis 0 [get_ports scan_en]
  report_worst_slack -max
  report_worst_slack -min
}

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
# (the detailed route stopped with DRT-1231 at a scan enable pin without it).
# The legalizer pads the cells outside the fences. With padding on a cell in
# a fence's group, its group placement checks the padding against the filler
# nodes that it lays outside the region, which have no master, and ended with
# a segmentation fault (hold pass of the clean-checkout build of commit
# 2a7dfe4, 138 new cells in the groups). Those cells get their free sites
# after legalization instead, each moved by the fewest sites to a place in
# its own region where both neighbours stand a site away.
set padded {}
set grouped {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} continue
  if {[$inst getGroup] ne "NULL"} {
    lappend grouped $inst
    continue
  }
  lappend padded $inst
}
if {[llength $padded]} {
  set padded_cells {}
  foreach inst $padded {
    lappend padded_cells {*}[get_cells [$inst getName]]
  }
  set_placement_padding -instances $padded_cells -left 1 -right 1
}
puts "eco: [llength $padded] new or resized cells padded by one site in legalization"
legalize_or_stop $top_build/5_5_eco_${eco_pass}_failed.odb

# Cells of each row as x ranges, and the rows by their y
set site_width [[[ord::get_db] findMaster FILLERxp5_ASAP7_75t_R] getWidth]
set row_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set row_of {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set row_of [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

proc span_free {y left right inst} {
  global row_cells
  if {![dict exists $row_cells $y]} {
    return 1
  }
  foreach entry [dict get $row_cells $y] {
    lassign $entry x_low x_high other
    if {$other ne $inst && $left < $x_high && $right > $x_low} {
      return 0
    }
  }
  return 1
}

proc inside_region {inst x y} {
  set master [$inst getMaster]
  foreach box [[[$inst getGroup] getRegion] getBoundaries] {
    if {$x >= [$box xMin] && $x + [$master getWidth] <= [$box xMax]
        && $y >= [$box yMin] && $y + [$master getHeight] <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

proc pad_in_group {inst} {
  global row_cells row_of site_width
  set master [$inst getMaster]
  set width  [$master getWidth]
  set height [$master getHeight]
  lassign [$inst getLocation] x0 y0
  set candidates {}
  foreach rows_away {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
    set y [expr {$y0 + $rows_away * $height}]
    if {![dict exists $row_of $y]} continue
    for {set sites 0} {$sites <= 150} {incr sites} {
      foreach sign {1 -1} {
        lappend candidates [list [expr {$x0 + $sign * $sites * $site_width}] $y [expr {$sites + 4 * abs($rows_away)}]]
      }
    }
  }
  foreach candidate [lsort -integer -index 2 $candidates] {
    lassign $candidate x y cost
    lassign [dict get $row_of $y] row_low row_high orient
    if {$x - $site_width < $row_low || $x + $width + $site_width > $row_high} continue
    if {![inside_region $inst $x $y]} continue
    if {![span_free $y [expr {$x - $site_width}] [expr {$x + $width + $site_width}] $inst]} continue
    if {$x == $x0 && $y == $y0} {
      return 0
    }
    set entries {}
    foreach entry [dict get $row_cells $y0] {
      if {[lindex $entry 2] ne $inst} {
        lappend entries $entry
      }
    }
    dict set row_cells $y0 $entries
    dict lappend row_cells $y [list $x [expr {$x + $width}] $inst]
    $inst setOrient $orient
    $inst setLocation $x $y
    return [expr {abs($x - $x0) + abs($y - $y0)}]
  }
  error "eco: no padded place for [$inst getName] within its region"
}

set moved 0
set farthest 0
foreach inst $grouped {
  set distance [pad_in_group $inst]
  if {$distance > 0} {
    incr moved
    set farthest [expr {max($farthest, $distance)}]
  }
}
puts [format "eco: %d new or resized cells in a fence's group padded by one site, %d moved, at most %.2f um" \
  [llength $grouped] $moved [ord::dbu_to_microns $farthest]]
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

# The router runs in a session of its own (eco_route.tcl), which reads the
# legalized database written here, routes it, puts the fill back and writes
# the stage's database. The router can stop with DRT-1231 on a pin of an
# unchanged cell. Its source raises it when none of a pin's access points
# lies inside the box of the worker that holds the pin. The second ECO
# attempt on the corrected views and the first run of this slew pass both
# stopped so at u_intake/credit_q[38]/SE in the third iteration, 5 um from
# the nearest changed cell and 1.9 um above the north edge of u_quad1, where
# the partition's pin wires crowd the strip's lowest rows. Runs r12 and r13
# did not stop so, and the cause is not traced. This session then reads the
# pin from the router's log, moves that cell by a few sites into free space
# in its row, routes its nets again globally and starts a new router
# session, at most three times. The router is not started again in one
# session: a second detailed_route after the stop began from the stopped
# run's wires (18,683 violations after its first iteration against 2,642).
proc free_shift {inst} {
  set block [ord::get_db_block]
  set box   [$inst getBBox]
  set site  [[[ord::get_db] findMaster FILLERxp5_ASAP7_75t_R] getWidth]
  set row_x_min 0
  set row_x_max 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] == [$box yMin]} {
      set row_x_min [$row_box xMin]
      set row_x_max [$row_box xMax]
    }
  }
  set taken {}
  foreach other [$block getInsts] {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
    if {[$other_box xMax] < [$box xMin] - 20 * $site || [$other_box xMin] > [$box xMax] + 20 * $site} continue
    lappend taken [list [$other_box xMin] [$other_box xMax]]
  }
  foreach shift {5 -5 6 -6 4 -4 7 -7 3 -3 8 -8 10 -10} {
    set x_low  [expr {[$box xMin] + $shift * $site}]
    set x_high [expr {[$box xMax] + $shift * $site}]
    if {$x_low < $row_x_min || $x_high > $row_x_max} continue
    set free 1
    foreach range $taken {
      lassign $range left right
      if {$x_low < $right && $x_high > $left} {
        set free 0
        break
      }
    }
    if {$free} {
      return [expr {$shift * $site}]
    }
  }
  return ""
}

# Cells and fill as they were, for the fill step of the router's session
asap7_restore_net_names $renamed_nets
set state_file $top_build/5_5_eco_${eco_pass}_state.tcl
set file [open $state_file w]
puts $file [list set before $before]
puts $file [list set fill $fill]
close $file

file mkdir $top_build/reports
set placed_db $top_build/5_5_eco_${eco_pass}_placed.odb
set route_tries 0
file delete -force $eco_output
while 1 {
  incr route_tries
  write_db $placed_db
  set route_log [file rootname $eco_output]_route$route_tries.log
  puts "eco: router session $route_tries, log $route_log"
  set failed [catch {
    exec env ECO_PASS=$eco_pass ECO_PLACED=$placed_db ECO_STATE=$state_file ECO_OUTPUT=$eco_output \
      ECO_DRC=$top_build/reports/eco_${eco_pass}_drc.rpt \
      openroad -exit -no_init -threads [ord::thread_count] flow/rcs_top/eco_route.tcl > $route_log 2>@1
  } message]
  if {!$failed && [file exists $eco_output]} break
  set file [open $route_log]
  set text [read $file]
  close $file
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
  if {[llength $pins] == 0 || $route_tries >= 4} {
    error "eco: router session $route_tries stopped, see $route_log"
  }
  set pin_name [lindex $pins end]
  set inst [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
  if {$inst eq "NULL"} {
    error "eco: no cell for pin $pin_name"
  }
  set shift [free_shift $inst]
  if {$shift eq ""} {
    error "eco: no free sites beside [$inst getName] for pin $pin_name"
  }
  global_route -start_incremental
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $shift}] $y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  puts "eco: router session $route_tries stopped at $pin_name; [$inst getName] moved by [ord::dbu_to_microns $shift] um"
}
puts "eco: routed in router session $route_tries, $eco_output written"
