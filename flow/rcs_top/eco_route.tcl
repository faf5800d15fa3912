# ============================================================================
# eco_route.tcl  Detailed route and fill of an ECO pass, in a session of its own
# ============================================================================

# Started by eco.tcl with ECO_PLACED (the legalized database with global
# routes for the changed nets), ECO_STATE (cells and fill before the ECO),
# ECO_OUTPUT, ECO_DRC and ECO_PASS (slew or hold, for the names of new
# fillers; the slew pass's fillers are fill for the hold pass). Writes
# ECO_OUTPUT only when the route ends.
source flow/common/asap7.tcl

read_db $::env(ECO_PLACED)
source $::env(ECO_STATE)
set block [ord::get_db_block]

# ============================================================================
# Route
# ============================================================================

# The fill goes back after the route, so that the router sees the cells
# as they were routed
detailed_route -output_drc $::env(ECO_DRC) -verbose 1
# The routed database before the fill step
write_db [file rootname $::env(ECO_OUTPUT)]_routed.odb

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
      set inst [odb::dbInst_create $block $gap_master ECO_$::env(ECO_PASS)_FILLER_$gap_cells]
      if {$inst eq "NULL"} {
        error "eco: no filler ECO_$::env(ECO_PASS)_FILLER_$gap_cells"
      }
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

write_db $::env(ECO_OUTPUT)
