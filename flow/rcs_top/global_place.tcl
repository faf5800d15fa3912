# ============================================================================
# global_place.tcl  Port buffers, fences, clock root, global placement
# ============================================================================

source flow/rcs_top/load.tcl

top_read_db 3_pdn SS
top_read_sdc all
asap7_dont_use
asap7_wire_rc

# M1 carries cell pins only
set_routing_layers -signal M2-M7 -clock M4-M7

set db    [ord::get_db]
set block [ord::get_db_block]

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# ============================================================================
# Port buffers
# ============================================================================

buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# The buffer pass skips clock ports and ports under case analysis, which
# switch in some mode all the same
buffer_open_ports

# Channel and lane buffers are fenced into the south band, which holds
# nothing else, so the partitions' ports reach the die edge through
# buffers only.
set core       [$block getCoreArea]
set band_top   [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rcs_quad"} {
    set band_top [expr {min($band_top, [[$inst getBBox] yMin])}]
  }
}
set region [odb::dbRegion_create $block band_region]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [$core xMin] [$core yMin] [$core xMax] $band_top
set group [odb::dbGroup_create $region band_group]
set band_buffers 0
foreach bterm [$block getBTerms] {
  if {![string match chan_* [$bterm getName]] && ![string match lane_* [$bterm getName]]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    $group addInst [$iterm getInst]
    incr band_buffers
  }
}
puts "place: $band_buffers channel and lane buffers fenced in the south band"

# ============================================================================
# Clock root
# ============================================================================

# The clock mux stands at the centre of the strip, in the gap between the
# two middle pairs of reorder banks, so the tree grows from there.
set strip_y0 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rcs_quad"} {
    set strip_y0 [expr {max($strip_y0, [[$inst getBBox] yMax])}]
  }
}
set root_x [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set root_y [expr {($strip_y0 + [$core yMax]) / 2}]
# The mux cell is fixed on the nearest free site of the row at that height.
proc fix_on_row {inst x y} {
  set block [ord::get_db_block]
  set width [[$inst getMaster] getWidth]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax]} continue
    if {$x < [$box xMin] || $x + $width > [$box xMax]} continue
    set site [$row getSpacing]
    for {set step 0} {$step < 200} {incr step} {
      foreach sign {1 -1} {
        set left [expr {[$box xMin] + (($x - [$box xMin]) / $site + $sign * $step) * $site}]
        if {$left < [$box xMin] || $left + $width > [$box xMax]} continue
        set free 1
        foreach other [$block getInsts] {
          if {$other eq $inst || ![$other isPlaced]} continue
          set obox [$other getBBox]
          if {[$obox xMin] < $left + $width && [$obox xMax] > $left
              && [$obox yMin] < [$box yMax] && [$obox yMax] > [$box yMin]} {
            set free 0
            break
          }
        }
        if {$free} {
          $inst setOrient [$row getOrient]
          $inst setLocation $left [$box yMin]
          $inst setPlacementStatus LOCKED
          return
        }
      }
    }
  }
  error "place: no free site for [$inst getName] near $x $y"
}

set roots 0
foreach inst [$block getInsts] {
  if {[string match u_clock_mux/* [$inst getName]]} {
    fix_on_row $inst $root_x $root_y
    incr roots
  }
}
puts [format "place: %d clock mux cells at %.1f %.1f um" $roots [microns $root_x] [microns $root_y]]

# ============================================================================
# Global placement
# ============================================================================

global_placement -density 0.60 -timing_driven -pad_left 1 -pad_right 1
write_db $top_build/4_1_global.odb

