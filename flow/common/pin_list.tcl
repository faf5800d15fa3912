# ============================================================================
# pin_list.tcl  Pin list and interface summary of a final database
# ============================================================================

# Needs PIN_DB and PIN_CSV. PIN_SUMMARY and PIN_TABLE name reStructuredText
# files for the integration notes, and PIN_RUN the run they come from.
read_db $::env(PIN_DB)
set block [ord::get_db_block]
set level [$block getName]
set die   [$block getDieArea]

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc position {value} {
  return [format %.3f [microns $value]]
}

# ============================================================================
# Pins
# ============================================================================

# Signal pins take the edge nearest to their shape. Supply pins are straps
# over the block, listed one row a strap.
proc nearest_edge {x y} {
  global die
  set gaps [dict create \
    north [expr {[$die yMax] - $y}] \
    south [expr {$y - [$die yMin]}] \
    west  [expr {$x - [$die xMin]}] \
    east  [expr {[$die xMax] - $x}]]
  return [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
}

set pins     {}
set supplies {}
foreach bterm [$block getBTerms] {
  set name      [string map {\\ {}} [$bterm getName]]
  set direction [string tolower [$bterm getIoType]]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {![llength $boxes]} {
    error "pin_list: $name has no shape"
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach box $boxes {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set vertical [expr {[$box getDY] > [$box getDX]}]
      lappend supplies [list $name $direction [[$box getTechLayer] getName] $x $y $vertical]
    }
    continue
  }
  if {[llength $boxes] != 1} {
    error "pin_list: $name has [llength $boxes] shapes"
  }
  set box [lindex $boxes 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend pins [list $name $direction [nearest_edge $x $y] [[$box getTechLayer] getName] $x $y]
}

# Edges in a fixed order, pins along each from west to east or from north
# to south
proc edge_rank {edge} {
  return [lsearch {north south west east} $edge]
}

proc along {pin} {
  lassign $pin name direction edge layer x y
  return [expr {$edge in {north south} ? $x : -$y}]
}

proc pin_order {a b} {
  set rank [expr {[edge_rank [lindex $a 2]] - [edge_rank [lindex $b 2]]}]
  if {$rank != 0} {
    return $rank
  }
  return [expr {[along $a] < [along $b] ? -1 : [along $a] > [along $b] ? 1 : 0}]
}
set pins [lsort -command pin_order $pins]

set file [open $::env(PIN_CSV) w]
puts $file "pin,direction,edge,layer,x_um,y_um"
foreach pin $pins {
  lassign $pin name direction edge layer x y
  puts $file "$name,$direction,$edge,$layer,[position $x],[position $y]"
}
foreach supply $supplies {
  lassign $supply name direction layer x y
  puts $file "$name,$direction,area,$layer,[position $x],[position $y]"
}
close $file
puts "pin_list: $level, [llength $pins] signal pins and [llength $supplies] supply straps in $::env(PIN_CSV)"

if {![info exists ::env(PIN_SUMMARY)] && ![info exists ::env(PIN_TABLE)]} {
  exit
}
if {![info exists ::env(PIN_RUN)]} {
  error "pin_list: PIN_RUN names the run of the database"
}
set run $::env(PIN_RUN)

# ============================================================================
# Interfaces
# ============================================================================

# Interfaces by the bus names they hold. Channel and lane buses are split by
# channel and lane, each field being the bus width over the channel count.
set interfaces [dict create \
  rcs_top {
    "host request link"       {host_req_*}
    "host completion link"    {host_cpl_*}
    "BIST mode and status"    {mbist_*}
    "reset and clocks"        {rst_n core_clk scan_clk}
    "mode pins"               {scan_mode scan_en}
    "scan chains"             {scan_in scan_out}
    "channel"                 {chan_*}
    "lane"                    {lane_*}
  } \
  rcs_quad {
    "BIST"                    {bist_*}
    "configuration"           {cfg_*}
    "dispatch"                {disp_*}
    "clock, reset, scan enable" {clk rst_n scan_en}
    "retire"                  {retire_*}
    "credit"                  {credit_*}
    "completion"              {cpl_*}
    "scan chains"             {scan_in scan_out}
    "channel"                 {chan_*}
    "lane"                    {lane_*}
  }]
if {![dict exists $interfaces $level]} {
  error "pin_list: no interfaces known for $level"
}

proc split_name {name} {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
    return [list $base $index]
  }
  return [list $name ""]
}

# Bits of one bus
set widths {}
foreach pin $pins {
  lassign [split_name [lindex $pin 0]] base index
  dict incr widths $base
}
set channels [expr {[dict exists $widths chan_ready] ? [dict get $widths chan_ready] : 0}]
set lanes    [expr {[dict exists $widths lane_ready] ? [dict get $widths lane_ready] : 0}]

proc interface_of {name} {
  global interfaces level widths channels lanes
  lassign [split_name $name] base index
  foreach {label patterns} [dict get $interfaces $level] {
    foreach pattern $patterns {
      if {![string match $pattern $base]} continue
      if {$label eq "channel" || $label eq "lane"} {
        set count [expr {$label eq "channel" ? $channels : $lanes}]
        set field [expr {[dict get $widths $base] / $count}]
        return [list $label [expr {$index eq "" ? 0 : $index / $field}]]
      }
      return [list $label ""]
    }
  }
  error "pin_list: $name belongs to no interface of $level"
}

# Partition above a south pin, at the top
set quads {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "rcs_quad"} {
    lappend quads $inst
  }
}
proc partition_above {x} {
  global quads
  foreach quad $quads {
    set box [$quad getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax]} {
      return [$quad getName]
    }
  }
  return ""
}

# Pins of each interface in edge order
set groups {}
foreach pin $pins {
  lassign [interface_of [lindex $pin 0]] label number
  set key [list [lsearch [dict keys [dict get $interfaces $level]] $label] [expr {$number eq "" ? 0 : $number}] $label $number]
  dict lappend groups $key $pin
}
set keys [lsort -command {apply {{a b} {
  foreach i {0 1} {
    if {[lindex $a $i] != [lindex $b $i]} {
      return [expr {[lindex $a $i] - [lindex $b $i]}]
    }
  }
  return 0
}}} [dict keys $groups]]

# Pins in runs of one bus with consecutive bits, as text
proc order_text {names} {
  set runs {}
  foreach name $names {
    lassign [split_name $name] base index
    if {[llength $runs]} {
      lassign [lindex $runs end] run_base first last
      set step [expr {$first eq $last ? "" : ($last > $first ? 1 : -1)}]
      if {$index ne "" && $last ne "" && $run_base eq $base
          && (($step eq "" && abs($index - $last) == 1) || ($step ne "" && $index - $last == $step))} {
        lset runs end [list $base $first $index]
        continue
      }
    }
    lappend runs [list $base $index $index]
  }

  # Two buses alternating bit by bit, as the scan ports stand
  if {[llength $runs] >= 4 && [llength $runs] % 2 == 0} {
    set pairs 1
    lassign [lindex $runs 0] first_base first_index
    lassign [lindex $runs 1] second_base
    for {set i 0} {$i < [llength $runs]} {incr i} {
      lassign [lindex $runs $i] base first last
      set expected [expr {$i % 2 ? $second_base : $first_base}]
      if {$base ne $expected || $first ne $last || $first eq ""
          || $first != [lindex [lindex $runs [expr {$i - $i % 2}]] 1]} {
        set pairs 0
        break
      }
    }
    if {$pairs} {
      set last_index [lindex [lindex $runs end] 1]
      return "``$first_base\[k\]`` and ``$second_base\[k\]`` side by side, k from $first_index to $last_index"
    }
  }

  set parts {}
  foreach run $runs {
    lassign $run base first last
    if {$first eq ""} {
      lappend parts "``$base``"
    } elseif {$first == $last} {
      lappend parts "``$base\[$first\]``"
    } else {
      lappend parts "``$base\[$first\]`` to ``\[$last\]``"
    }
  }
  return [join $parts ", "]
}

# Steps between neighbouring pins along the edge
proc pitch_text {positions} {
  if {[llength $positions] < 2} {
    return "."
  }
  set steps {}
  for {set i 1} {$i < [llength $positions]} {incr i} {
    lappend steps [expr {abs([lindex $positions $i] - [lindex $positions [expr {$i - 1}]])}]
  }
  set steps [lsort -integer $steps]
  set low  [lindex $steps 0]
  set high [lindex $steps end]
  if {$high - $low <= 1} {
    return [position $low]
  }
  return "[position $low] to [position $high]"
}

# ============================================================================
# Summary
# ============================================================================

proc rst_banner {file name description} {
  set rule ".. [string repeat = 76]"
  puts $file $rule
  puts $file ".. $name  $description"
  puts $file $rule
  puts $file ""
}

if {[info exists ::env(PIN_SUMMARY)]} {
  set file [open $::env(PIN_SUMMARY) w]
  rst_banner $file [file tail $::env(PIN_SUMMARY)] "Pin summary of $level, generated"
  puts $file ".. Written by flow/common/pin_list.tcl (make handoff-doc) from the final"
  puts $file ".. database of run $run. Do not edit."
  puts $file ""
  puts $file ".. list-table:: Pins of ``$level`` by interface, run $run"
  puts $file "   :header-rows: 1"
  puts $file "   :widths: 16 7 6 6 18 14 10 23"
  puts $file ""
  puts $file "   * - Interface"
  puts $file "     - Edge"
  puts $file "     - Layer"
  puts $file "     - Pins"
  puts $file "     - First pin"
  puts $file "     - Span (um)"
  puts $file "     - Pitch (um)"
  puts $file "     - Order"
  foreach key $keys {
    lassign $key rank number label index
    set members [dict get $groups $key]
    set edges  [lsort -unique [lmap pin $members {lindex $pin 2}]]
    set layers [lsort -unique [lmap pin $members {lindex $pin 3}]]
    if {[llength $edges] != 1} {
      error "pin_list: $label $index spans the edges $edges"
    }
    set edge [lindex $edges 0]
    set axis [expr {$edge in {north south} ? 4 : 5}]
    set positions [lmap pin $members {lindex $pin $axis}]
    set title $label
    if {$index ne ""} {
      append title " $index"
      if {$edge eq "south" && [llength $quads]} {
        append title " (``[partition_above [lindex [lindex $members 0] 4]]``)"
      }
    }
    lassign [lindex $members 0] first_name
    set direction [expr {$edge in {north south} ? "west to east" : "north to south"}]
    puts $file "   * - $title"
    puts $file "     - $edge"
    puts $file "     - [join $layers {, }]"
    puts $file "     - [llength $members]"
    puts $file "     - ``$first_name`` at [expr {$axis == 4 ? "x" : "y"}] = [position [lindex $positions 0]]"
    puts $file "     - [position [lindex $positions 0]] to [position [lindex $positions end]]"
    puts $file "     - [pitch_text $positions]"
    puts $file "     - $direction: [order_text [lmap pin $members {lindex $pin 0}]]"
  }

  # Supply straps by net
  set nets {}
  foreach supply $supplies {
    dict lappend nets [lindex $supply 0] $supply
  }
  dict for {name straps} $nets {
    set vertical [lindex [lindex $straps 0] 5]
    set axis     [expr {$vertical ? 3 : 4}]
    set positions [lsort -integer [lmap strap $straps {lindex $strap $axis}]]
    set layers [lsort -unique [lmap strap $straps {lindex $strap 2}]]
    puts $file "   * - supply ``$name``"
    puts $file "     - area"
    puts $file "     - [join $layers {, }]"
    puts $file "     - [llength $straps]"
    puts $file "     - strap at [expr {$vertical ? "x" : "y"}] = [position [lindex $positions 0]]"
    puts $file "     - [position [lindex $positions 0]] to [position [lindex $positions end]]"
    puts $file "     - [pitch_text $positions]"
    puts $file "     - [expr {$vertical ? "vertical straps, west to east" : "horizontal straps, south to north"}]"
  }
  close $file
  puts "pin_list: [llength $keys] interfaces in $::env(PIN_SUMMARY)"
}

# ============================================================================
# Full list
# ============================================================================

if {[info exists ::env(PIN_TABLE)]} {
  set file [open $::env(PIN_TABLE) w]
  rst_banner $file [file tail $::env(PIN_TABLE)] "Pin list of $level, generated"
  puts $file ".. Written by flow/common/pin_list.tcl (make handoff-doc) from the final"
  puts $file ".. database of run $run. Do not edit."
  puts $file ""
  puts $file ".. csv-table:: Every pin of ``$level``, run $run (pin centres in um)"
  puts $file "   :header: \"Pin\", \"Direction\", \"Edge\", \"Layer\", \"x\", \"y\""
  puts $file "   :widths: 40 12 12 12 12 12"
  puts $file ""
  foreach pin $pins {
    lassign $pin name direction edge layer x y
    puts $file "   \"$name\", \"$direction\", \"$edge\", \"$layer\", \"[position $x]\", \"[position $y]\""
  }
  foreach supply $supplies {
    lassign $supply name direction layer x y
    puts $file "   \"$name\", \"$direction\", \"area\", \"$layer\", \"[position $x]\", \"[position $y]\""
  }
  close $file
  puts "pin_list: [expr {[llength $pins] + [llength $supplies]}] rows in $::env(PIN_TABLE)"
}
