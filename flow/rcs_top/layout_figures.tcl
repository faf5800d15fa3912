# ============================================================================
# layout_figures.tcl  Placement, channel, band, M7 and BIST path figures of
#                     the final top, for the integration notes
# ============================================================================

# Needs LAYOUT_DB (the final database), LAYOUT_DEF (its DEF, for the M7
# wires), LAYOUT_SPEF (the final extraction's SS SPEF, read on extract.tcl's
# net names), LAYOUT_QUAD_VIEWS, LAYOUT_VT, LAYOUT_RUN and LAYOUT_TABLE (the
# generated file). Writes the tables of the notes' sections 2.1, 2.2, 9 and
# 10 that were measured on a database. Stops on anything it cannot find.

source flow/common/asap7.tcl
source flow/common/names.tcl

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set run   $::env(LAYOUT_RUN)

proc um {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# 12,345.6 from 12345.6
proc thousands {value} {
  regexp {^(-?\d+)(.*)$} $value -> whole rest
  while {[regsub {^(-?\d+)(\d{3})} $whole {\1,\2} whole]} {}
  return $whole$rest
}

proc physical {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match TAPCELL* $master] || [string match DECAP* $master]
                || [string match FILLER* $master]}]
}

# ============================================================================
# Objects
# ============================================================================

set die  [$block getDieArea]
set core [$block getCoreArea]
set quads {}
set rams  {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "rcs_quad"} {
    lappend quads [list [$inst getName] $inst]
  } elseif {$master eq "fakeram7_256x32"} {
    lappend rams [list [$inst getName] $inst]
  }
}
set quads [lsort -index 0 $quads]
set rams  [lsort -index 0 -dictionary $rams]
if {[llength $quads] != 4 || [llength $rams] != 9} {
  error "layout_figures: [llength $quads] partitions and [llength $rams] SRAMs, expected 4 and 9"
}

set rows {}
lappend rows [list die "[um [$die xMin]] to [um [$die xMax]]" "[um [$die yMin]] to [um [$die yMax]]" .]
lappend rows [list "core (rows)" "[um [$core xMin]] to [um [$core xMax]]" "[um [$core yMin]] to [um [$core yMax]]" .]
foreach item $quads {
  lassign $item name inst
  set box [$inst getBBox]
  lappend rows [list "``$name``" "[um [$box xMin]] to [um [$box xMax]]" "[um [$box yMin]] to [um [$box yMax]]" [$inst getOrient]]
}
foreach {region_name label} {band_region "south band (fence)" bist_region "BIST controller fence"} {
  set region [$block findRegion $region_name]
  if {$region eq "NULL"} {
    error "layout_figures: no region $region_name"
  }
  set box [lindex [$region getBoundaries] 0]
  lappend rows [list $label "[um [$box xMin]] to [um [$box xMax]]" "[um [$box yMin]] to [um [$box yMax]]" .]
}
foreach item $rams {
  lassign $item name inst
  set box [$inst getBBox]
  lappend rows [list "``[plain $name]``" "[um [$box xMin]] to [um [$box xMax]]" "[um [$box yMin]] to [um [$box yMax]]" [$inst getOrient]]
}
set mux_low  {}
set mux_high {}
foreach inst [$block getInsts] {
  # The multiplexer's own gates, not the repair buffers in its hierarchy
  if {![string match u_clock_mux/_* [$inst getName]]} continue
  set box [$inst getBBox]
  lappend mux_low  [list [$box xMin] [$box yMin]]
  lappend mux_high [list [$box xMax] [$box yMax]]
}
if {![llength $mux_low]} {
  error "layout_figures: no cell of u_clock_mux"
}
set mux_x0 [tcl::mathfunc::min {*}[lmap p $mux_low {lindex $p 0}]]
set mux_y0 [tcl::mathfunc::min {*}[lmap p $mux_low {lindex $p 1}]]
set mux_x1 [tcl::mathfunc::max {*}[lmap p $mux_high {lindex $p 0}]]
set mux_y1 [tcl::mathfunc::max {*}[lmap p $mux_high {lindex $p 1}]]
lappend rows [list "clock multiplexer ([llength $mux_low] cells)" "[um $mux_x0] to [um $mux_x1]" "[um $mux_y0] to [um $mux_y1]" .]

# ============================================================================
# Channels and the south band
# ============================================================================

# Top cells between neighbouring partitions, by the centre of the cell
set channels {}
for {set i 0} {$i < 3} {incr i} {
  set west [[lindex $quads $i 1] getBBox]
  set east [[lindex $quads [expr {$i + 1}] 1] getBBox]
  set x0 [$west xMax]
  set x1 [$east xMin]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [physical $inst]} continue
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$cx > $x0 && $cx < $x1 && $cy > [$west yMin] && $cy < [$west yMax]} {
      incr count
    }
  }
  lappend channels [list "``[lindex $quads $i 0]`` to ``[lindex $quads [expr {$i + 1}] 0]``" \
    "[um $x0] to [um $x1]" [um [expr {$x1 - $x0}]] $count]
}

# Cells of the band's group by the name that their inserting step gave
# them: port buffers (input, output), hold buffers (hold) and the rest
set band_group [$block findGroup band_group]
if {$band_group eq "NULL"} {
  error "layout_figures: no group band_group"
}
set band {port 0 hold 0 other 0}
foreach inst [$band_group getInsts] {
  if {[physical $inst]} continue
  set name [$inst getName]
  if {[regexp {^(input|output)} $name]} {
    dict incr band port
  } elseif {[string match hold* $name]} {
    dict incr band hold
  } else {
    dict incr band other
  }
}

# ============================================================================
# Signal wire on M7, from the DEF's regular wiring
# ============================================================================

set handle [open $::env(LAYOUT_DEF)]
set in_nets 0
set layer ""
set m7_dbu 0
set def_units 0
while {[gets $handle line] >= 0} {
  if {!$in_nets} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units]} continue
    if {[regexp {^NETS } $line]} {
      set in_nets 1
    }
    continue
  }
  if {[string match "END NETS*" $line]} break
  if {[regexp {(?:ROUTED|NEW|FIXED)\s+(\S+)} $line -> layer]} {
    if {$layer ne "M7"} continue
    set points [regexp -all -inline {\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)} $line]
    set last {}
    foreach {all x y} $points {
      if {[llength $last]} {
        lassign $last lx ly
        if {$x eq "*"} { set x $lx }
        if {$y eq "*"} { set y $ly }
        set m7_dbu [expr {$m7_dbu + abs($x - $lx) + abs($y - $ly)}]
      }
      set last [list $x $y]
    }
  }
}
close $handle
if {!$in_nets || !$def_units} {
  error "layout_figures: no NETS section or no units in $::env(LAYOUT_DEF)"
}
set m7_um [format %.1f [expr {double($m7_dbu) / $def_units}]]

# ============================================================================
# BIST paths to the partitions, bist mode at SS
# ============================================================================

set views $::env(LAYOUT_QUAD_VIEWS)
define_corners SS
asap7_read_liberty {SS} $::env(LAYOUT_VT) {fakeram7_256x32} [list SS $views/rcs_quad_slow.lib]
asap7_rename_instance_nets $block
read_spef $::env(LAYOUT_SPEF)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) bist
read_sdc flow/rcs_top/rcs_top.sdc
set_propagated_clock [all_clocks]

set bist_rows {}
foreach item $quads {
  set name [lindex $item 0]
  set pins [get_pins $name/bist_*]
  if {![llength $pins]} {
    error "layout_figures: $name has no bist_ pins"
  }
  set ends [find_timing_paths -to $pins -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    error "layout_figures: no timed path to the bist_ pins of $name"
  }
  set end   [lindex $ends 0]
  # The property is in the user's time unit (ps with the kit's Liberty)
  set slack [format %+.1f [expr {[get_property $end slack] * [sta::unit_scale time] / 1e-12}]]
  set pin   [get_full_name [get_property $end endpoint]]
  set buffers 0
  foreach point [get_property $end points] {
    set point_pin [get_property $point pin]
    if {[$point_pin is_top_level_port]} continue
    set inst [$point_pin instance]
    if {[string match BUF* [get_property $inst ref_name]] && [$point_pin is_driver]} {
      incr buffers
    }
  }
  lappend bist_rows [list "``$name``" "$slack ps" "``[string range $pin [string length $name/] end]``" $buffers]
}

# ============================================================================
# Table file
# ============================================================================

proc table {file headings rows} {
  set widths {}
  foreach heading $headings {
    lappend widths [string length $heading]
  }
  foreach row $rows {
    set i 0
    foreach cell $row {
      lset widths $i [expr {max([lindex $widths $i], [string length $cell])}]
      incr i
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  puts $file $rule
  set i 0
  puts $file [join [lmap heading $headings {format %-*s [lindex $widths [expr {[incr i] - 1}]] $heading}] "  "]
  puts $file $rule
  foreach row $rows {
    set i 0
    puts $file [string trimright [join [lmap cell $row {format %-*s [lindex $widths [expr {[incr i] - 1}]] $cell}] "  "]]
  }
  puts $file $rule
  puts $file ""
}

set rule ".. [string repeat = 76]"
set file [open $::env(LAYOUT_TABLE) w]
puts $file $rule
puts $file ".. [file tail $::env(LAYOUT_TABLE)]  Layout figures of the final top, generated"
puts $file $rule
puts $file ".. Written by flow/rcs_top/layout_figures.tcl (make handoff-doc) from the final"
puts $file ".. database, DEF and extraction of run $run. Do not edit."
puts $file ""
puts $file ".. _layout-objects:"
puts $file ""
puts $file "Placed objects of the top, run $run, in um from the die's lower left corner:"
puts $file ""
table $file {Object x y Orientation} $rows
puts $file ".. _layout-channels:"
puts $file ""
puts $file "Channels between the partitions and the top cells in them (taps, decaps and"
puts $file "fillers left out), run $run:"
puts $file ""
table $file {Channel x "Width (um)" "Top cells"} $channels
puts $file ".. _layout-band:"
puts $file ""
puts $file "In run $run the south band's group holds [thousands [dict get $band port]] port buffers,"
puts $file "[thousands [dict get $band hold]] hold buffers and [thousands [dict get $band other]] other cells (taps, decaps and fillers left out)."
puts $file ""
puts $file ".. _layout-m7:"
puts $file ""
puts $file "The top's own signal wire on M7 is [thousands $m7_um] um long in run $run."
puts $file ""
puts $file ".. _layout-bist:"
puts $file ""
puts $file "Setup at the partitions' BIST pins in the bist mode at SS, run $run (the final"
puts $file "top with the partition's slow view and the final extraction):"
puts $file ""
table $file {Partition "Setup slack" "Worst pin" "Buffers on the path"} $bist_rows
close $file
puts "layout_figures: [llength $rows] objects, [llength $channels] channels, band $band, M7 $m7_um um, BIST [llength $bist_rows] rows"
