# ============================================================================
# early.tcl  Early clocks for SRAMs and partitions at both corners
# ============================================================================

source flow/rcs_top/load.tcl

read_db $top_build/5_1_cts.odb
asap7_read_liberty {SS FF} $flavours {fakeram7_256x32} $quad_libs
top_read_sdc all
asap7_dont_use
asap7_wire_rc

set db    [ord::get_db]
set block [ord::get_db_block]

set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ============================================================================
# Tree, macros and partitions
# ============================================================================

# The clock pins that the tree stage took off, and the top registers on
# each partition's port paths that it found
set ram_clocks  {}
set quad_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set pin [$inst findITerm clk]
  if {[$pin getNet] ne "NULL"} {
    error "early: [$inst getName] is still on the tree"
  }
  if {[$master getName] eq "rcs_quad"} {
    dict set quad_clocks [$inst getName] $pin
  } else {
    dict set ram_clocks [$inst getName] $pin
  }
}

set quad_neighbours {}
set handle [open $top_build/5_1_cts.neighbours]
while {[gets $handle line] >= 0} {
  lassign $line name pins
  dict set quad_neighbours $name [lmap pin $pins {get_pins $pin}]
}
close $handle
if {[dict size $quad_neighbours] != [dict size $quad_clocks]} {
  error "early: neighbours of [dict size $quad_neighbours] partitions for [dict size $quad_clocks]"
}

# The clock multiplexer's output, ahead of the held-back root
set mux_net [[[$block findInst clock_hold_back_0] findITerm A] getNet]
set mux_net [$mux_net getName]

# Leaf buffers, those that drive a register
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

proc nearest_leaf {x y} {
  global leaves
  set nearest  ""
  set distance inf
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set d [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$d < $distance} {
      set distance $d
      set nearest  $leaf
    }
  }
  return [list $nearest $distance]
}

# ============================================================================
# Early clocks for SRAMs and partitions
# ============================================================================

# Each SRAM and partition clock pin gets a driver of its own beside it, fed
# from the tree net whose arrival suits best. The driver keeps the pin and
# its wire off the tree, which would otherwise slow a whole subtree.
#
# An SRAM leads the leaf nearest to it by ram_lead_ps, so the 63 ps of hold
# at its inputs (review finding R10) is met by that lead and not by hold
# buffers. Its input paths have a third of the cycle spare for it.
#
# A partition's clock pin leads the top registers on its port paths by the
# mean arrival of the partition's registers on those ports (its boundary
# latency, from its views), so that registers on both sides of a partition
# port see one clock. The mean over all the partition's registers, which
# runs r09 to r13 used, lies 7.9 ps (SS) and 4.4 ps (FF) later.
set ram_lead_ps 40.0

proc read_latency {file} {
  set handle [open $file]
  set text   [read $handle]
  close $handle
  if {![regexp -line {^boundary core_clk \S+ (-?[0-9.]+)} $text -> value]} {
    error "cts: no core_clk boundary latency in $file"
  }
  return $value
}

# Clock arrival at a pin, midway between early and late, in ps, for each
# corner as a dict
proc arrival_of_pin {pin} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times core_clk SS] || ![dict exists $times core_clk FF]} {
    error "cts: no core_clk arrival at [get_full_name $pin]"
  }
  return [dict map {corner time} [dict get $times core_clk] {sta::time_sta_ui $time}]
}

proc clock_arrival_at {pin_name} {
  return [arrival_of_pin [get_pins $pin_name]]
}

set quad_latency [dict create \
  SS [read_latency $quad_views/rcs_quad_slow.latency] \
  FF [read_latency $quad_views/rcs_quad_fast.latency]]

# Targets for each corner. A feed's stages gain less than the register
# tree's at the fast corner (a feed stage of r13 took 35 ps at SS and 24 ps
# at FF, a hold-back stage 25 and 15 ps), so a feed is judged at both
# corners.
proc early_targets {} {
  global ram_clocks quad_clocks quad_neighbours quad_latency ram_lead_ps
  set targets {}
  foreach corner {SS FF} {
    puts [format "cts: %s top registers at %.1f ps, partition boundary registers %.1f ps after their pin" \
      $corner [mean_clock_arrival core_clk $corner] [dict get $quad_latency $corner]]
  }
  dict for {name pin} $ram_clocks {
    lassign [$pin getAvgXY] found pin_x pin_y
    lassign [nearest_leaf $pin_x $pin_y] leaf distance
    set leaf_arrival [clock_arrival_at "[$leaf getName]/Y"]
    dict set targets $name [dict map {corner time} $leaf_arrival {expr {$time - $ram_lead_ps}}]
  }
  dict for {name pin} $quad_clocks {
    set sums {SS 0.0 FF 0.0}
    set count 0
    foreach clock [dict get $quad_neighbours $name] {
      if {[catch {arrival_of_pin $clock} arrival]} continue
      foreach corner {SS FF} {
        dict set sums $corner [expr {[dict get $sums $corner] + [dict get $arrival $corner]}]
      }
      incr count
    }
    if {!$count} {
      error "cts: no top register on a port path of $name"
    }
    set target {}
    foreach corner {SS FF} {
      dict set target $corner [expr {[dict get $sums $corner] / $count - [dict get $quad_latency $corner]}]
    }
    puts [format "cts: %s has %d top registers on its port paths, targets %.1f ps at SS and %.1f ps at FF" \
      $name $count [dict get $target SS] [dict get $target FF]]
    dict set targets $name $target
  }
  return $targets
}

# Tree nets that can feed a driver, with the arrival at their driver's
# output: the clock multiplexer's output and the nets of the tree below it.
# Nets inside the multiplexer carry one clock only.
set feeds {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match clkbuf* $name] && ![string match clock_hold_back_* $name]
      && ![string match u_clock_mux/* $name]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[string match u_clock_mux/* $name] && [$net getName] ne $mux_net} continue
    set pin_name "$name/[[$iterm getMTerm] getName]"
    if {[catch {clock_arrival_at $pin_name} arrival]} continue
    lappend feeds [list $net $pin_name $arrival]
  }
}
puts "cts: [llength $feeds] tree nets can feed an early clock"

# Drivers stand just outside the edge that holds the clock pin. A partition's
# pin gets a BUFx24: behind a BUFx12f its transition at SS reached 18.05 ps,
# over the 18 ps with which the partition's views are written.
set ram_driver_master  [$db findMaster BUFx12f_ASAP7_75t_L]
set quad_driver_master [$db findMaster BUFx24_ASAP7_75t_L]
set gap [expr {2 * [$ram_driver_master getHeight]}]
set drivers {}
foreach {name pin} [concat $ram_clocks $quad_clocks] {
  set buffer_master $ram_driver_master
  if {[dict exists $quad_clocks $name]} {
    set buffer_master $quad_driver_master
  }
  lassign [$pin getAvgXY] found pin_x pin_y
  set box [[$pin getInst] getBBox]
  set edges [list \
    [expr {abs($pin_y - [$box yMax])}] [list $pin_x [expr {[$box yMax] + $gap}]] \
    [expr {abs($pin_x - [$box xMin])}] [list [expr {[$box xMin] - $gap - [$buffer_master getWidth]}] $pin_y] \
    [expr {abs($pin_x - [$box xMax])}] [list [expr {[$box xMax] + $gap}] $pin_y]]
  set nearest inf
  foreach {distance site} $edges {
    if {$distance < $nearest} {
      set nearest $distance
      lassign $site x y
    }
  }
  set driver [odb::dbInst_create $block $buffer_master ${name}_clock_driver]
  set out_net [odb::dbNet_create $block ${name}_clock]
  $out_net setSigType CLOCK
  [$driver findITerm Y] connect $out_net
  $pin connect $out_net
  $driver setLocation [expr {int($x)}] [expr {int($y)}]
  $driver setPlacementStatus PLACED
  dict set drivers $name $driver
}
detailed_placement

# A driver is fed through a tap buffer that stands right beside the driver
# of the tree net it taps, so that the tree net carries one more input pin
# and no more wire. Distant drivers get further BUFx24 buffers, one per
# 60 um, laid along the line from the tap. Taps are ranked by the arrival of
# their tree net plus a rough delay of the chain, the best few are tried and
# measured at the pin, and the driver stays on the best.
proc chain_to {feed driver count} {
  global block db
  set master [$db findMaster BUFx24_ASAP7_75t_L]
  lassign [[[$feed getFirstOutput] getInst] getLocation] x0 y0
  lassign [$driver getLocation] x1 y1
  set input [$driver findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  set net   $feed
  set chain {}
  for {set k 0} {$k < $count} {incr k} {
    set buffer [odb::dbInst_create $block $master [$driver getName]_feed_$k]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block [$driver getName]_feed_${k}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {int($x0 + ($x1 - $x0) * $k / $count)}] \
                        [expr {int($y0 + ($y1 - $y0) * $k / $count)}]
    $buffer setPlacementStatus PLACED
    lappend chain $buffer
  }
  $input connect $net
  return $chain
}

proc remove_chain {chain} {
  foreach buffer $chain {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}

# A feed's error is its worst over the corners, counted from a point a few
# ps ahead of the target: a partition or SRAM clocked late loses hold at
# its inputs, which the fast corner has little of.
set chain_step_um 60.0
set stage_ps      {SS 32.0 FF 26.0}
set trials        8
set lead_ps       6.0

proc feed_error {name target} {
  global lead_ps
  set arrival [clock_arrival_at "$name/clk"]
  set worst 0.0
  set errors {}
  foreach corner {SS FF} {
    set error [expr {[dict get $arrival $corner] - [dict get $target $corner]}]
    lappend errors $error
    set worst [expr {max($worst, abs($error + $lead_ps))}]
  }
  return [list $worst {*}$errors]
}

proc choose_feed {name driver target} {
  global feeds chain_step_um stage_ps trials
  set input [$driver findITerm A]
  if {[$input getNet] ne "NULL"} {
    set old [$input getNet]
    set chain {}
    while {[string match *_feed_*_net [$old getName]]} {
      set buffer [[$old getFirstOutput] getInst]
      lappend chain $buffer
      set old [[$buffer findITerm A] getNet]
    }
    remove_chain $chain
  }
  lassign [$driver getLocation] in_x in_y
  set ranked {}
  foreach feed $feeds {
    lassign $feed net pin_name arrival
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    set distance [ord::dbu_to_microns [expr {abs($x - $in_x) + abs($y - $in_y)}]]
    set count [expr {max(1, int(ceil($distance / $chain_step_um)))}]
    foreach extra {0 1} {
      set miss 0.0
      foreach corner {SS FF} {
        set guess [expr {[dict get $arrival $corner] + ($count + $extra + 1) * [dict get $stage_ps $corner]}]
        set miss  [expr {max($miss, abs($guess - [dict get $target $corner]))}]
      }
      lappend ranked [list $miss [$net getName] $net [expr {$count + $extra}]]
    }
  }
  set ranked [lsort -real -index 0 [lsort -index 1 $ranked]]

  set best       {}
  set best_error {inf 0 0}
  foreach entry [lrange $ranked 0 [expr {$trials - 1}]] {
    lassign $entry guess net_name net count
    set chain [chain_to $net $driver $count]
    estimate_parasitics -placement
    set error [feed_error $name $target]
    remove_chain $chain
    if {[lindex $error 0] < [lindex $best_error 0]} {
      set best_error $error
      set best [list $net $count]
    }
    if {[lindex $error 0] <= 3.0} break
  }
  lassign $best net count
  chain_to $net $driver $count
  puts [format "cts: %s clock driver fed by %d buffers from %s, %+.1f ps from target at SS, %+.1f ps at FF" \
    $name $count [$net getName] [lindex $best_error 1] [lindex $best_error 2]]
}

# The second round sees every other feed in place, and the tree's arrivals
# with their loads
foreach round {1 2} {
  set targets [early_targets]
  dict for {name driver} $drivers {
    choose_feed $name $driver [dict get $targets $name]
  }
  detailed_placement
}

# ============================================================================
# Legalize and report
# ============================================================================

detailed_placement
check_placement -verbose

estimate_parasitics -placement
dict for {name driver} $drivers {
  set arrival [clock_arrival_at "$name/clk"]
  set target  [dict get $targets $name]
  puts [format "cts: %s clock pin at %.1f ps and %.1f ps, targets %.1f ps and %.1f ps (SS, FF)" $name \
    [dict get $arrival SS] [dict get $arrival FF] [dict get $target SS] [dict get $target FF]]
}
# A partition clocked away from the top registers on its port paths pays in
# hold buffers at its inputs (late) or its outputs (early). After the
# multiplexer the register tree's delay is 1.60 times as long at SS as at
# FF, a feed's with the partition's boundary latency 1.51 times (run r14),
# so no feed lines a partition up at both corners. The feeds line it up at
# FF, where the hold at its inputs is at stake, and leave it early at SS,
# where the paths into it keep over 140 ps of setup slack. A partition pin
# must lie within quad_pin_limit_ps of its target at FF, and at SS between
# quad_pin_lead_ps early and quad_pin_limit_ps late.
set quad_pin_limit_ps 15.0
set quad_pin_lead_ps  30.0
set missed {}
dict for {name pin} $quad_clocks {
  set arrival [clock_arrival_at "$name/clk"]
  set target  [dict get $targets $name]
  foreach corner {SS FF} {
    set error [expr {[dict get $arrival $corner] - [dict get $target $corner]}]
    set early [expr {$corner eq "SS" ? $quad_pin_lead_ps : $quad_pin_limit_ps}]
    puts [format "cts: %s clock pin %+.1f ps from its target at %s (from -%.1f to +%.1f)" \
      $name $error $corner $early $quad_pin_limit_ps]
    if {$error > $quad_pin_limit_ps || $error < -$early} {
      lappend missed [format "%s %+.1f ps at %s" $name $error $corner]
    }
  }
}
if {[llength $missed]} {
  write_db $top_build/5_1_early_failed.odb
  error "early: partition clock pins off their targets: [join $missed {, }]"
}

report_clock_skew
report_clock_latency
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay min -format full_clock_expanded -digits 1
report_design_area

write_db $top_build/5_1_early.odb
