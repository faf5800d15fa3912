# ============================================================================
# clock_figures.tcl  Clock insertion and skew of the final top
# ============================================================================

# A measuring session needs CLOCK_DB, CLOCK_SPEF (the final extraction's,
# read on extract.tcl's net names), CLOCK_QUAD_VIEWS, CLOCK_VT, CLOCK_MODE,
# CLOCK_CORNER and CLOCK_ROWS, and writes one row. With CLOCK_TABLE,
# CLOCK_RUN and CLOCK_ROWS (several files) it writes the rows as a table.

proc rst_banner {file name description} {
  set rule ".. [string repeat = 76]"
  puts $file $rule
  puts $file ".. $name  $description"
  puts $file $rule
  puts $file ""
}

# ============================================================================
# Table
# ============================================================================

if {[info exists ::env(CLOCK_TABLE)]} {
  set rows {}
  foreach path $::env(CLOCK_ROWS) {
    set handle [open $path]
    while {[gets $handle line] >= 0} {
      if {[llength $line] != 10} {
        error "clock_figures: unparsed row in $path: $line"
      }
      lappend rows $line
    }
    close $handle
  }
  if {![llength $rows]} {
    error "clock_figures: no rows in $::env(CLOCK_ROWS)"
  }
  set file [open $::env(CLOCK_TABLE) w]
  rst_banner $file [file tail $::env(CLOCK_TABLE)] "Clock figures of the final top, generated"
  puts $file ".. Written by flow/rcs_top/clock_figures.tcl (make handoff-doc) from the final"
  puts $file ".. database and extraction of run $::env(CLOCK_RUN). Do not edit."
  puts $file ""
  puts $file ".. list-table:: Clock figures of run $::env(CLOCK_RUN), in ps from the clock port"
  puts $file "   :header-rows: 1"
  puts $file "   :widths: 9 6 11 8 7 11 15 15 8"
  puts $file ""
  foreach heading {Clock Corner "Top registers, least to most" "Top registers, mean" "Top skew"
                   "SRAM clock pins" "Partition clock pins, u_quad0 to u_quad3"
                   "Partition registers against the top's mean" "Partition clock pin transition, most"} {
    puts $file "   [expr {$heading eq "Clock" ? "* -" : "  -"}] $heading"
  }
  foreach row $rows {
    lassign $row clock corner least mean most ram_low ram_high pins offsets slew
    puts $file "   * - ``$clock``"
    puts $file "     - $corner"
    puts $file "     - $least to $most"
    puts $file "     - $mean"
    puts $file "     - [format %.1f [expr {$most - $least}]]"
    puts $file "     - $ram_low to $ram_high"
    puts $file "     - [join $pins {, }]"
    puts $file "     - [join $offsets {, }]"
    puts $file "     - $slew"
  }
  close $file
  puts "clock_figures: [llength $rows] rows in $::env(CLOCK_TABLE)"
  exit
}

# ============================================================================
# Session
# ============================================================================

source flow/common/asap7.tcl
source flow/common/names.tcl

# One corner a session: with SS, TT and FF loaded together, the FF
# arrivals of run r13 came out 12.6 ps earlier than with FF alone.
set roles   {SS slow TT typical FF fast}
set views   $::env(CLOCK_QUAD_VIEWS)
set mode    $::env(CLOCK_MODE)
set corner  $::env(CLOCK_CORNER)

read_db $::env(CLOCK_DB)
set block [ord::get_db_block]
define_corners $corner
asap7_read_liberty [list $corner] $::env(CLOCK_VT) {fakeram7_256x32} \
  [list $corner $views/rcs_quad_[dict get $roles $corner].lib]
asap7_rename_instance_nets $block
read_spef $::env(CLOCK_SPEF)

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc flow/rcs_top/rcs_top.sdc
set_propagated_clock [all_clocks]

# Each partition's registers lie this far behind its clock pin, as its views
# give it
proc view_latency {corner} {
  global views roles
  set handle [open $views/rcs_quad_[dict get $roles $corner].latency]
  set text   [read $handle]
  close $handle
  if {![regexp {core_clk \S+ (-?[0-9.]+)} $text -> value]} {
    error "clock_figures: no latency in $views/rcs_quad_[dict get $roles $corner].latency"
  }
  return $value
}

# ============================================================================
# Arrivals
# ============================================================================

# Clock arrival midway between early and late at each register clock pin of
# the top, and at each SRAM and partition clock pin, in ps
set clock  [get_name [lindex [all_clocks] 0]]
set blocks {fakeram7_256x32 rcs_quad}
set found  [::clock_arrival::latencies $blocks]
if {![dict exists $found $clock]} {
  error "clock_figures: $clock reaches no register"
}
set registers [dict get $found $clock]

proc pin_arrival {name} {
  global clock
  set pin [get_pins $name]
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times $clock]} {
    error "clock_figures: no $clock arrival at $name"
  }
  return [dict get $times $clock]
}

set rams  {}
set quads {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram7_256x32"} {
    lappend rams [$inst getName]
  } elseif {$master eq "rcs_quad"} {
    lappend quads [$inst getName]
  }
}
set quads [lsort $quads]

set times {}
dict for {pin values} $registers {
  lappend times [sta::time_sta_ui [dict get $values $corner]]
}
set times [lsort -real $times]
set mean  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]

set ram_times [lmap name $rams {sta::time_sta_ui [dict get [pin_arrival "$name/clk"] $corner]}]
set ram_times [lsort -real $ram_times]

# Partition clock pins, their registers by the views' latency, and the
# worst late transition at the pins, which the views assume
set pins {}
set offsets {}
set slew 0.0
set scene [sta::find_scene $corner]
foreach name $quads {
  set arrival [sta::time_sta_ui [dict get [pin_arrival "$name/clk"] $corner]]
  lappend pins [format %.1f $arrival]
  lappend offsets [format %+.1f [expr {$arrival + [view_latency $corner] - $mean}]]
  set vertex [lindex [[get_pins "$name/clk"] vertices] 0]
  foreach edge {rise fall} {
    set slew [expr {max($slew, [string trim [$vertex slew_scenes_string $edge [list $scene] max 0 2]])}]
  }
}

set file [open $::env(CLOCK_ROWS) w]
puts $file [list $clock $corner [format %.1f [lindex $times 0]] [format %.1f $mean] [format %.1f [lindex $times end]] \
  [format %.1f [lindex $ram_times 0]] [format %.1f [lindex $ram_times end]] $pins $offsets [format %.1f $slew]]
close $file
puts [format "clock_figures: %s %s, %d top registers %.1f to %.1f ps, mean %.1f ps; partition pins %s" \
  $clock $corner [llength $times] [lindex $times 0] [lindex $times end] $mean $pins]
