# ============================================================================
# unit_places.tcl  Where the strip's units sit and what pulls them
# ============================================================================

# Reads UNITS_DB and writes UNITS_REPORT: for each unit of the north strip,
# its cells and their mean place, and for UNITS_FOCUS, the nets that join it
# to each other unit with that unit's mean place.
read_db $::env(UNITS_DB)
set block [ord::get_db_block]
set focus $::env(UNITS_FOCUS)

proc unit_of {name} {
  set parts [split $name /]
  if {[llength $parts] == 1} {
    return "(top level)"
  }
  set unit [lindex $parts 0]
  if {[llength $parts] > 2} {
    set unit [join [lrange $parts 0 1] /]
  }
  regsub -all {\\\[[0-9]+\\\]} $unit {[*]} unit
  return $unit
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# Strip cells by unit
set strip_y [expr {[[$block findInst u_quad0] getBBox] ne "NULL" ? [[[$block findInst u_quad0] getBBox] yMax] : 0}]
set die_x   [[$block getDieArea] xMax]
set counts  [dict create]
set sums    [dict create]
set thirds  [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match FILL* [$master getName]] || [string match TAP* [$master getName]]} continue
  lassign [$inst getLocation] x y
  if {$y < $strip_y} continue
  set unit [unit_of [$inst getName]]
  dict incr counts $unit
  dict set sums $unit [expr {[dict exists $sums $unit] ? [dict get $sums $unit] + $x : $x}]
  set third [expr {min(2, int(3.0 * $x / $die_x))}]
  dict set thirds $unit $third [expr {[dict exists $thirds $unit $third] ? [dict get $thirds $unit $third] + 1 : 1}]
}

set out [open $::env(UNITS_REPORT) w]
puts $out [format "%-44s %7s %9s %7s %7s %7s" unit cells "mean x" west centre east]
foreach unit [lsort [dict keys $counts]] {
  set shares {}
  foreach third {0 1 2} {
    set found [expr {[dict exists $thirds $unit $third] ? [dict get $thirds $unit $third] : 0}]
    lappend shares [format "%6.0f%%" [expr {100.0 * $found / [dict get $counts $unit]}]]
  }
  puts $out [format "%-44s %7d %9.1f %s" $unit [dict get $counts $unit] \
    [microns [expr {[dict get $sums $unit] / [dict get $counts $unit]}]] [join $shares " "]]
}

# Nets between the focus unit's own cells (its bank wrappers aside) and
# every other unit, macro or pin
proc in_focus {name} {
  global focus
  return [expr {[string match $focus/* $name] && ![string match $focus/g_bank* $name]}]
}
set links [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  set inside 0
  set others [dict create]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[in_focus $name]} {
      set inside 1
      continue
    }
    set unit [expr {[[$inst getMaster] isBlock] ? "$name (macro)" : [unit_of $name]}]
    dict set others $unit [$inst getLocation]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    dict set others "pins [regsub {\[.*} [$bterm getName] {}]" [list [$box xMin] [$box yMin]]
  }
  if {!$inside} continue
  dict for {unit place} $others {
    lassign $place x y
    if {[dict exists $links $unit]} {
      lassign [dict get $links $unit] count sum_x sum_y
      dict set links $unit [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
    } else {
      dict set links $unit [list 1 $x $y]
    }
  }
}
puts $out ""
puts $out "Nets of $focus (its bank wrappers aside) to other units"
puts $out [format "%-52s %6s %9s %9s" "unit" nets "mean x" "mean y"]
foreach entry [lsort -integer -decreasing -index 1 [lmap {unit value} $links {list $unit [lindex $value 0]}]] {
  lassign $entry unit count
  lassign [dict get $links $unit] count sum_x sum_y
  puts $out [format "%-52s %6d %9.1f %9.1f" $unit $count [microns [expr {$sum_x / $count}]] [microns [expr {$sum_y / $count}]]]
}
close $out
