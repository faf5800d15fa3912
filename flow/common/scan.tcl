# ============================================================================
# scan.tcl  Scan flop swap and chain stitching by location
# ============================================================================

# The kit's scan flop (SDFH) has QN only, so every stage of a chain inverts.
# The swap keeps each flop's name, place and connections, and ties SE to the
# scan enable port. SI stays open until the chains are stitched.
proc scan_swap {scan_enable} {
  set db           [ord::get_db]
  set block        [ord::get_db_block]
  set enable_net   [[$block findBTerm $scan_enable] getNet]
  set swapped      0
  set left         {}

  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
      if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
        lappend left "[$inst getName] $master"
      }
      continue
    }

    # Record and rebuild the instance
    set name        [$inst getName]
    set location    [$inst getLocation]
    set orient      [$inst getOrient]
    set status      [$inst getPlacementStatus]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    foreach {pin net} $connections {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $enable_net
    if {$status ne "NONE"} {
      $scan_flop setOrient $orient
      $scan_flop setLocation {*}$location
      $scan_flop setPlacementStatus $status
    }
    incr swapped
  }

  puts "scan_swap: $swapped flops swapped to SDFH"
  foreach entry $left {
    puts "scan_swap: not swapped, no scan twin: $entry"
  }
  return $swapped
}

# Removes a net that drives nothing, and the cell behind it if that cell
# then drives nothing either (tie cells and buffers left by the scan_out ties).
proc scan_remove_dead_net {net} {
  if {[llength [$net getBTerms]] > 0} return
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  odb::dbNet_destroy $net
  if {$driver eq ""} return
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  foreach input $inputs {
    scan_remove_dead_net $input
  }
}

# Position of a port along its edge and the edge it lies on
proc scan_port_place {bterm} {
  set die  [[ord::get_db_block] getDieArea]
  set box  [$bterm getBBox]
  set x    [expr {([$box xMin] + [$box xMax]) / 2}]
  set y    [expr {([$box yMin] + [$box yMax]) / 2}]
  set gaps [dict create \
    north [expr {[$die yMax] - $y}] \
    south [expr {$y - [$die yMin]}] \
    east  [expr {[$die xMax] - $x}] \
    west  [expr {$x - [$die xMin]}]]
  set edge [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
  return [list $edge $x $y]
}

# Distance from the scan port edge
proc scan_depth {edge x y} {
  set die [[ord::get_db_block] getDieArea]
  switch $edge {
    north { return [expr {[$die yMax] - $y}] }
    south { return [expr {$y - [$die yMin]}] }
    east  { return [expr {[$die xMax] - $x}] }
    west  { return [expr {$x - [$die xMin]}] }
  }
}

# Stitches every SDFH flop into the chains scan_in[k] to scan_out[k], after
# global placement. The flops are cut into strips across the scan port edge,
# one strip for each chain with equal counts, and each chain runs away from the
# edge in one half of its strip and back in the other half. Strips are matched
# to the ports in their order along the edge. Instances whose names match one
# of the exclude patterns stay out of every chain. The chain order is written
# to chain_file, one line a flop.
proc scan_stitch {scan_in scan_out max_length chain_file {exclude {}}} {
  set db    [ord::get_db]
  set block [ord::get_db_block]

  # Chain ports
  set inputs  {}
  set outputs {}
  foreach bterm [$block getBTerms] {
    if {[scan [$bterm getName] "$scan_in\[%d\]%c" index extra] == 1} {
      dict set inputs $index $bterm
    }
    if {[scan [$bterm getName] "$scan_out\[%d\]%c" index extra] == 1} {
      dict set outputs $index $bterm
    }
  }
  set chains [dict size $inputs]
  if {$chains == 0 || $chains != [dict size $outputs]} {
    error "scan_stitch: $chains $scan_in ports against [dict size $outputs] $scan_out ports"
  }

  # Scan flops by place
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set skip 0
    foreach pattern $exclude {
      if {[string match $pattern [$inst getName]]} {
        set skip 1
      }
    }
    if {$skip} continue
    if {![$inst isPlaced]} {
      error "scan_stitch: [$inst getName] is not placed"
    }
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set count  [llength $flops]
  set length [expr {($count + $chains - 1) / $chains}]
  if {$length > $max_length} {
    error "scan_stitch: $count flops in $chains chains gives $length a chain, over $max_length"
  }

  # Strip axis across the edge, depth axis away from it
  set edge   [lindex [scan_port_place [dict get $inputs 0]] 0]
  set across [expr {$edge in {north south} ? 1 : 2}]

  # Chains in the order of their ports along the edge
  set order {}
  dict for {index bterm} $inputs {
    lassign [scan_port_place $bterm] side x y
    lappend order [list $index [expr {$across == 1 ? $x : $y}]]
  }
  set order [lsort -integer -index 1 $order]

  set flops [lsort -integer -index $across [lsort -integer -index [expr {3 - $across}] $flops]]
  set file  [open $chain_file w]
  set first 0
  foreach entry $order {
    set index [lindex $entry 0]
    set rank  [lsearch -exact -index 0 $order $index]
    set last  [expr {$count * ($rank + 1) / $chains}]
    set strip [lrange $flops $first [expr {$last - 1}]]
    set first $last

    # Out in the first half, back in the second
    set half   [expr {[llength $strip] / 2}]
    set away   {}
    set back   {}
    foreach flop [lrange $strip 0 [expr {$half - 1}]] {
      lassign $flop inst x y
      lappend away [list $inst [scan_depth $edge $x $y]]
    }
    foreach flop [lrange $strip $half end] {
      lassign $flop inst x y
      lappend back [list $inst [scan_depth $edge $x $y]]
    }
    set chain [concat \
      [lsort -integer -index 1 $away] \
      [lsort -integer -decreasing -index 1 $back]]

    # Scan in to the first flop, each QN to the next SI
    set previous [[dict get $inputs $index] getNet]
    puts $file "chain $index [llength $chain] flops"
    puts $file "  $scan_in\[$index\]"
    foreach link $chain {
      set inst [lindex $link 0]
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
        [$inst findITerm QN] connect $previous
      }
      puts $file "  [$inst getName]"
    }

    # Last QN to scan out, through a buffer where its net already has a port
    set bterm [dict get $outputs $index]
    set tie   [$bterm getNet]
    $bterm disconnect
    if {$tie ne "NULL"} {
      scan_remove_dead_net $tie
    }
    if {[llength [$previous getBTerms]] > 0} {
      set vt     [lindex [split [[[lindex $chain end 0] getMaster] getName] _] end]
      set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_$vt] "scan_out_buffer_$index"]
      set net    [odb::dbNet_create $block "scan_out_net_$index"]
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect $net
      $buffer setLocation {*}[[lindex $chain end 0] getLocation]
      $buffer setPlacementStatus PLACED
      set previous $net
    }
    $bterm connect $previous
    puts $file "  $scan_out\[$index\]"
  }
  close $file
  puts "scan_stitch: $count flops in $chains chains of at most $length"
  return $count
}
