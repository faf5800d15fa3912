# ============================================================================
# grid.tcl  Power grid definition of the top level
# ============================================================================

# ============================================================================
# Core grid
# ============================================================================

# Rails and M5 and M6 straps stop at the partitions, whose own M6 straps
# are their power pins. M7 straps sit in the free 8 um between the reserved
# bands (x from 12k to 12k + 4 um from the die edge), so the offset counts
# from the core edge. M8 and M9 carry power only, at half the pitch of the
# first pass, which took the drop over the top strip from 1.9% to 1.2%.
set core_x0   [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
set m7_offset [expr {5.0 - $core_x0}]

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 1.456 -pitch 12.0 -offset $m7_offset
add_pdn_stripe -grid top -layer M8 -width 1.600 -spacing 4.400 -pitch 12.0 -offset 6.0
add_pdn_stripe -grid top -layer M9 -width 1.600 -spacing 4.400 -pitch 12.0 -offset 6.0

# pdngen's default V6 and V8 arrays break the deck's cut spacing, so both
# joints get a wider cut pitch.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# ============================================================================
# Partitions and macros
# ============================================================================

# Partition M6 straps join the M7 straps above them
define_pdn_grid -name quad_grid -voltage_domains CORE -macro -cells rcs_quad
add_pdn_connect -grid quad_grid -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAM supply pins on M4 join the M5 straps that cross the macro
define_pdn_grid -name ram_grid -voltage_domains CORE -macro -cells fakeram7_256x32 \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid ram_grid -layers {M4 M5}

pdngen

# ============================================================================
# Partition center straps
# ============================================================================

# The drop analysis feeds a partition's whole current into the middle of
# each of its M6 supply straps, so the M6 between that point and the
# nearest M7 joint carries 2.4 mA. Each partition gets one more M7 pair
# as close to its middle as the reserved bands and the regular straps
# allow, joined to its M6 straps and to M8 with the vias of the regular
# crossings.
set block      [ord::get_db_block]
set m7_layer   [[ord::get_db_tech] findLayer M7]
set m7_width   0.544
set m7_space   0.2
set band_pitch 12.0
set band_width 4.0

# Regular M7 straps and via arrays, by net
proc regular_straps {net_name} {
  set straps {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M7"} continue
      lappend straps [list [ord::dbu_to_microns [$sbox xMin]] [ord::dbu_to_microns [$sbox xMax]]]
    }
  }
  return $straps
}

# The via array used most often between M7 and the layer below or above it
proc crossing_via {net_name other_layer} {
  set counts {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} continue
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} continue
      set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      if {"M7" ni $layers || $other_layer ni $layers} continue
      dict incr counts $via
    }
  }
  if {![dict size $counts]} {
    error "pdn: no via between M7 and $other_layer on $net_name"
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
}

set taken [concat [regular_straps VDD] [regular_straps VSS]]
proc free_at {center} {
  global taken m7_width m7_space band_pitch band_width
  set low  [expr {$center - $m7_width / 2 - $m7_space}]
  set high [expr {$center + $m7_width / 2 + $m7_space}]
  set band [expr {floor($low / $band_pitch) * $band_pitch}]
  foreach start [list $band [expr {$band + $band_pitch}]] {
    if {$low < $start + $band_width && $high > $start} {
      return 0
    }
  }
  foreach strap $taken {
    lassign $strap left right
    if {$low < $right && $high > $left} {
      return 0
    }
  }
  return 1
}

# Supply pin shapes of a partition on M6, placed as the instance is (N)
proc pin_boxes {inst net_name} {
  set boxes {}
  lassign [$inst getOrigin] x0 y0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getName] ne $net_name} continue
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[[$geometry getTechLayer] getName] ne "M6"} continue
        lappend boxes [list [expr {$x0 + [$geometry xMin]}] [expr {$y0 + [$geometry yMin]}] \
                            [expr {$x0 + [$geometry xMax]}] [expr {$y0 + [$geometry yMax]}]]
      }
    }
  }
  return $boxes
}

# M8 straps of a net that cross a y range, as {yMin yMax}
proc m8_straps {net_name y_low y_high} {
  set straps {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M8"} continue
      if {[$sbox yMax] < $y_low || [$sbox yMin] > $y_high} continue
      lappend straps [list [$sbox yMin] [$sbox yMax]]
    }
  }
  return $straps
}

# Nearest free place for a strap, and the distance of a net's regular
# straps from a point
proc nearest_free {center} {
  set best inf
  set place ""
  for {set k -4000} {$k <= 4000} {incr k} {
    set x [expr {$center + $k * 0.002}]
    if {abs($x - $center) >= $best || ![free_at $x]} continue
    set best  [expr {abs($x - $center)}]
    set place $x
  }
  return [list $place $best]
}

proc regular_miss {net_name center} {
  set best inf
  foreach strap [regular_straps $net_name] {
    lassign $strap left right
    set best [expr {min($best, abs(($left + $right) / 2 - $center))}]
  }
  return $best
}

# A net whose regular strap lies this close to the middle gets none
set near_enough 0.4

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rcs_quad"} continue
  if {[$inst getOrient] ne "R0"} {
    error "pdn: [$inst getName] is not placed north"
  }
  set box    [$inst getBBox]
  set center [expr {([ord::dbu_to_microns [$box xMin]] + [ord::dbu_to_microns [$box xMax]]) / 2.0}]

  # Both orders are tried, and the one with the smaller worst miss is kept
  set saved      $taken
  set best_miss  inf
  foreach order {{VDD VSS} {VSS VDD}} {
    set taken $saved
    set plan  {}
    set worst 0.0
    foreach net_name $order {
      set regular [regular_miss $net_name $center]
      if {$regular <= $near_enough} {
        set worst [expr {max($worst, $regular)}]
        continue
      }
      lassign [nearest_free $center] x miss
      if {$x eq "" || $miss >= $regular} {
        set worst [expr {max($worst, $regular)}]
        continue
      }
      dict set plan $net_name $x
      lappend taken [list [expr {$x - $m7_width / 2}] [expr {$x + $m7_width / 2}]]
      set worst [expr {max($worst, $miss)}]
    }
    if {$worst < $best_miss} {
      set best_miss $worst
      set best_plan $plan
    }
  }
  set taken $saved

  dict for {net_name x} $best_plan {
    set net   [$block findNet $net_name]
    set swire [lindex [$net getSWires] 0]
    set x_low  [ord::microns_to_dbu [expr {$x - $m7_width / 2}]]
    set x_high [ord::microns_to_dbu [expr {$x + $m7_width / 2}]]
    set x_mid  [expr {($x_low + $x_high) / 2}]
    odb::dbSBox_create $swire $m7_layer $x_low [$box yMin] $x_high [$box yMax] STRIPE
    lappend taken [list [expr {$x - $m7_width / 2}] [expr {$x + $m7_width / 2}]]

    set v6 [crossing_via $net_name M6]
    set joints 0
    foreach rect [pin_boxes $inst $net_name] {
      lassign $rect left bottom right top
      odb::dbSBox_create $swire $v6 $x_mid [expr {($bottom + $top) / 2}] STRIPE
      incr joints
    }
    set v7 [crossing_via $net_name M8]
    foreach strap [m8_straps $net_name [$box yMin] [$box yMax]] {
      lassign $strap y_low y_high
      if {$y_low < [$box yMin] || $y_high > [$box yMax]} continue
      odb::dbSBox_create $swire $v7 $x_mid [expr {($y_low + $y_high) / 2}] STRIPE
      incr joints
    }
    puts [format "pdn: %s %s strap at %.3f um, %.3f um from the middle, %d vias" \
      [$inst getName] $net_name $x [expr {abs($x - $center)}] $joints]
  }
  puts [format "pdn: %s supply straps at most %.3f um from its middle" [$inst getName] $best_miss]
}
