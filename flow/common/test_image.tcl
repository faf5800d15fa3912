# ============================================================================
# test_image.tcl  Layout picture with BIST and scan marked
# ============================================================================

# Needs IMAGE_DB, IMAGE_PNG and IMAGE_CHAINS (the chain order of the level's
# scan stage); IMAGE_WIDTH in pixels is optional. The GUI draws the picture
# without a display under QT_QPA_PLATFORM=offscreen.
read_db $::env(IMAGE_DB)
set block [ord::get_db_block]
set level [$block getName]
set width 1400
if {[info exists ::env(IMAGE_WIDTH)]} {
  set width $::env(IMAGE_WIDTH)
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# ============================================================================
# BIST cells
# ============================================================================

# The wrapper's BIST registers and the cells that they drive up to the next
# register or macro pin: the BIST multiplexer, the expected word and the
# compare into the sticky fail bit. Repair buffers on those paths, which
# carry no hierarchy in their names, count with them.
proc bist_cells {prefix} {
  set seeds {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string first $prefix $name] != 0 || ![[$inst getMaster] isSequential]} continue
    set leaf [string range $name [string length $prefix] end]
    if {[regexp {^(bist_|expect|compare_)} $leaf]} {
      lappend seeds $inst
    }
  }
  set found [dict create]
  foreach inst $seeds {
    dict set found [$inst getName] $inst
  }
  set front $seeds
  while {[llength $front]} {
    set next {}
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach sink [[$iterm getNet] getITerms] {
          set cell [$sink getInst]
          set name [$cell getName]
          if {![$sink isInputSignal] || [dict exists $found $name]} continue
          if {[[$cell getMaster] isSequential] || [[$cell getMaster] isBlock]} continue
          if {[string first $prefix $name] != 0
              && ([string first / $name] >= 0 || [string match scan_out_buffer* $name])} continue
          dict set found $name $cell
          lappend next $cell
        }
      }
    }
    set front $next
  }
  if {![llength $seeds]} {
    error "test_image: no BIST registers under $prefix"
  }
  return [dict values $found]
}

# Wrappers by the macro inside each, named by their instance
set wrappers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match fakeram* [[$inst getMaster] getName]]} {
    set name [$inst getName]
    lappend wrappers [string range $name 0 [string last / $name]] $inst
  }
}
if {![llength $wrappers]} {
  error "test_image: no SRAM macros in $level"
}

# The controller at the top, the BIST port registers in the partition
set controller {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$level eq "rcs_top" && [string match u_bist/* $name]} {
    lappend controller $inst
  }
  if {$level ne "rcs_top" && [string match bist_* $name] && [[$inst getMaster] isSequential]} {
    lappend controller $inst
  }
}
if {![llength $controller]} {
  error "test_image: no BIST controller or port registers in $level"
}

# ============================================================================
# Scan chain ends
# ============================================================================

set firsts {}
set lasts  {}
set handle [open $::env(IMAGE_CHAINS)]
set chain  ""
set flops  {}
while {[gets $handle line] >= 0} {
  set line [string trim $line]
  if {[regexp {^chain (\d+) (\d+) flops$} $line -> number count]} {
    set chain $number
    set flops {}
  } elseif {[string match scan_in* $line]} {
  } elseif {[string match scan_out* $line]} {
    if {![llength $flops]} {
      error "test_image: chain $chain has no flops"
    }
    foreach {list name} [list firsts [lindex $flops 0] lasts [lindex $flops end]] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "test_image: $name of chain $chain is not in the database"
      }
      lappend $list $chain $inst
    }
  } elseif {$line ne ""} {
    lappend flops $line
  }
}
close $handle
puts "test_image: [expr {[llength $firsts] / 2}] chains, [llength $controller] BIST controller cells"

# ============================================================================
# Nets to mark
# ============================================================================

proc is_buffer {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

# A scan port's net and the nets behind it through buffers that serve
# nothing else, up to the chain's end flop. A last flop's own output also
# drives logic, so that net stops the trace.
proc scan_port_nets {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "test_image: no port $port"
  }
  set net  [$bterm getNet]
  set nets [list $net]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![is_buffer $inst]} continue
      if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]} {
        set next [[$inst findITerm Y] getNet]
      } elseif {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} {
        set input [$inst findITerm A]
        if {[llength [[$input getNet] getITerms]] == 2} {
          set next [$input getNet]
        }
      }
    }
    if {$next eq "" || $next eq "NULL" || $next in $nets} {
      return $nets
    }
    lappend nets $next
    set net $next
  }
}

# Nets that the given cells drive out to other cells, followed through
# buffers
proc broadcast_nets {cells} {
  set inside [dict create]
  foreach inst $cells {
    dict set inside [$inst getName] 1
  }
  set nets {}
  set front {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      if {[$net getSigType] ni {SIGNAL}} continue
      foreach sink [$net getITerms] {
        if {[$sink isInputSignal] && ![dict exists $inside [[$sink getInst] getName]]} {
          lappend front $net
          break
        }
      }
    }
  }
  while {[llength $front]} {
    set next {}
    foreach net $front {
      if {$net in $nets} continue
      lappend nets $net
      foreach sink [$net getITerms] {
        set inst [$sink getInst]
        if {[$sink isInputSignal] && [is_buffer $inst] && ![dict exists $inside [$inst getName]]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        }
      }
    }
    set front $next
  }
  return $nets
}

# ============================================================================
# Picture
# ============================================================================

# Highlight groups: 0 BIST controller or port registers, 1 wrapper BIST
# logic, 2 first flop of each chain, 3 last flop. Unmarked cells, routing
# and supply straps are hidden, so the marks stand out and the file stays
# small (2 MB with every cell drawn).
gui::show {
  gui::set_display_controls "Nets/*"               visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/*"             visible false
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Misc/Instances/names" visible false
  gui::set_display_controls "Blockages/*"          visible false

  foreach inst $controller {
    gui::highlight_inst [$inst getName] 0
  }
  set marked 0
  foreach {prefix macro} $wrappers {
    foreach inst [bist_cells $prefix] {
      gui::highlight_inst [$inst getName] 1
      incr marked
    }
  }
  foreach {chain inst} $firsts {
    gui::highlight_inst [$inst getName] 2
  }
  foreach {chain inst} $lasts {
    gui::highlight_inst [$inst getName] 3
  }
  puts "test_image: $marked wrapper BIST cells in [expr {[llength $wrappers] / 2}] wrappers"

  # Nets from each scan port to the end of its chain
  foreach {chain inst} $firsts {
    foreach net [scan_port_nets "scan_in\[$chain\]"] {
      gui::highlight_net [$net getName] 2
    }
  }
  foreach {chain inst} $lasts {
    foreach net [scan_port_nets "scan_out\[$chain\]"] {
      gui::highlight_net [$net getName] 3
    }
  }

  # Broadcast from the controller or port registers, through repair buffers
  foreach net [broadcast_nets $controller] {
    gui::highlight_net [$net getName] 0
  }

  # Partition chains pass through the top from its scan ports to the
  # partitions' north edges
  set ends [concat [dict keys $firsts] [dict keys $lasts]]
  foreach bterm [$block getBTerms] {
    if {[scan [$bterm getName] {scan_%[a-z][%d]} kind chain] != 2 || $chain in $ends} continue
    foreach net [scan_port_nets [$bterm getName]] {
      gui::highlight_net [$net getName] [expr {$kind eq "in" ? 2 : 3}]
    }
  }

  # Names of the partitions, SRAMs and fences. Upright SRAMs at the top are
  # too narrow for their names and get them above them.
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [string map {\\ {}} [$inst getName]]
    set box  [$inst getBBox]
    lassign [centre $inst] x y
    if {[regexp {g_bank\[(\d+)\]} $name -> bank]} {
      set name [expr {$level eq "rcs_top" ? "R$bank" : "bank $bank"}]
    } elseif {[string match u_slot_map/* $name]} {
      set name "slot map"
    }
    if {[$box getDY] > 3 * [$box getDX]} {
      gui::add_label $x [microns [$box yMax]] $name "bottom center" white 12
    } else {
      gui::add_label $x $y $name center white 12
    }
  }
  foreach {region name} {bist_region u_bist band_region "south band"} {
    set region [$block findRegion $region]
    if {$region eq "NULL"} continue
    set box [lindex [$region getBoundaries] 0]
    gui::add_label [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]] \
      $name center white 12
  }

  # Key above the north edge, in the colours of the groups
  set die    [$block getDieArea]
  set die_x0 [microns [$die xMin]]
  set die_x1 [microns [$die xMax]]
  set die_y0 [microns [$die yMin]]
  set die_y1 [microns [$die yMax]]
  set line   [expr {20.0 * ($die_x1 - $die_x0) / $width}]
  set key [list \
    green   [expr {$level eq "rcs_top" ? "BIST controller u_bist and its broadcast nets" : "BIST port registers and their broadcast nets"}] \
    yellow  "BIST logic of each SRAM wrapper" \
    cyan    "scan_in port to the first flop of each chain" \
    magenta "last flop of each chain to its scan_out port"]
  set row 0
  foreach {colour text} $key {
    gui::add_label $die_x0 [expr {$die_y1 + (4 - $row) * $line}] $text "left center" $colour 14
    incr row
  }

  save_image -width $width -area [list $die_x0 $die_y0 $die_x1 [expr {$die_y1 + 5 * $line}]] $::env(IMAGE_PNG)
} false
