# ============================================================================
# views.tcl  Abstract LEF or one corner's timing model of a block
# ============================================================================

# The LEF needs VIEW_DB and VIEW_LEF. A timing model needs VIEW_DB, VIEW_SDC,
# VIEW_MODE, VIEW_CORNER, VIEW_VT, VIEW_MACROS and VIEW_LIB (VIEW_LATENCY
# for the mean register clock arrival, VIEW_SPEF for a copy of the parasitics
# and VIEW_BLOCK_LIBS for blocks inside, too; VIEW_PARASITICS, the final
# extraction's SPEF, for a routed database), and takes one
# corner a session: with several loaded, every model gets the slow corner's
# clock to output.
source flow/common/asap7.tcl
source flow/common/names.tcl

read_db $::env(VIEW_DB)
set block [ord::get_db_block]

if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  exit
}

# Hardened blocks inside come as {corner file ...}
set block_libs {}
if {[info exists ::env(VIEW_BLOCK_LIBS)]} {
  set block_libs $::env(VIEW_BLOCK_LIBS)
}
asap7_read_liberty $::env(VIEW_CORNER) $::env(VIEW_VT) $::env(VIEW_MACROS) $block_libs
asap7_wire_rc

# A routed database is timed on extracted wires through its built tree,
# a placed one on estimated wires with an ideal clock
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set ::clock_tree_built $routed

# The SDC leaves its input driver out, which the model would otherwise count
# into every arc
set ::sdc_for_views   1
set ::env(SIGNOFF_MODE) $::env(VIEW_MODE)
read_sdc $::env(VIEW_SDC)
if {$routed} {
  # The wires come from the final extraction's SPEF (VIEW_PARASITICS), read
  # on the database's net names as extract.tcl renamed them. An extraction
  # in this session would reach the timer without its wire resistance: the
  # views written so until run r08 put the partition's leaves 40 to 50 ps
  # too early at FF.
  if {![info exists ::env(VIEW_PARASITICS)] || ![file exists $::env(VIEW_PARASITICS)]} {
    error "views.tcl: a routed database needs VIEW_PARASITICS, the SPEF of extract.tcl"
  }
  asap7_rename_instance_nets $block
  read_spef $::env(VIEW_PARASITICS)
  if {[info exists ::env(VIEW_SPEF)]} {
    file copy -force $::env(VIEW_PARASITICS) $::env(VIEW_SPEF)
  }
} else {
  estimate_parasitics -placement
}

# The model counts from the clock port, so no source latency is added
set_clock_latency -source 0 [all_clocks]

# The clock pin gets the transition that the top delivers to it, since the
# SDC's driving cell is left out for the views. With none, the partition's
# first clock buffer was timed on a sharp edge, and its register latency and
# hold constraints came out early: at FF, 1.8 ps for the 10 ps that the top
# of run r12 delivered, and 4.4 ps for 29 ps. The make file gives the
# figure of each corner.
if {![info exists ::env(VIEW_CLOCK_SLEW)]} {
  error "views.tcl: a timing model needs VIEW_CLOCK_SLEW, the clock pin's transition in ps"
}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set_input_transition $::env(VIEW_CLOCK_SLEW) [get_ports [get_full_name $source]]
  }
}

# The top clocks the block's clock pin early by its mean register arrival
if {[info exists ::env(VIEW_LATENCY)]} {
  set file [open $::env(VIEW_LATENCY) w]
  foreach clock [all_clocks] {
    puts $file [format "%s %s %.1f" [get_name $clock] $::env(VIEW_CORNER) \
      [mean_clock_arrival [get_name $clock]]]
  }

  # Boundary registers: those on the paths of the ports that the top
  # connects to its own registers (VIEW_BOUNDARY_PORTS). On the r05 layout
  # they lie 7.9 ps (SS) and 4.4 ps (FF) nearer the clock pin than the mean
  # register, and the top lines them up with its own registers.
  if {[info exists ::env(VIEW_BOUNDARY_PORTS)]} {
    set registers [dict create]
    foreach port [get_ports $::env(VIEW_BOUNDARY_PORTS)] {
      if {[get_property $port direction] eq "input"} {
        set ends [get_fanout -from $port -endpoints_only -flat]
      } else {
        set ends [get_fanin -to $port -startpoints_only -flat]
      }
      foreach pin $ends {
        if {![$pin is_top_level_port]} {
          dict set registers [get_full_name [$pin instance]] [$pin instance]
        }
      }
    }
    sta::worst_slack_cmd max
    set sum 0.0
    set count 0
    dict for {name inst} $registers {
      set pins [$inst pin_iterator]
      while {[$pins has_next]} {
        set pin [$pins next]
        if {[$pin port_name] ni {CLK clk}} continue
        set sum [expr {$sum + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
        incr count
      }
      $pins finish
    }
    if {!$count} {
      error "views.tcl: no boundary register on the ports $::env(VIEW_BOUNDARY_PORTS)"
    }
    if {[llength [all_clocks]] != 1} {
      error "views.tcl: boundary registers are timed on one clock, not [llength [all_clocks]]"
    }
    puts $file [format "boundary %s %s %.1f %d" [get_name [all_clocks]] $::env(VIEW_CORNER) \
      [expr {$sum / $count}] $count]
  }
  close $file
}
# ============================================================================
# On-chip variation in the check arcs
# ============================================================================

# write_timing_model sets the SDC's timing derates aside while it times the
# block (OpenSTA 3.1, MakeTimingModel::saveSdc), so every setup and hold
# constraint of the model is nominal. At the top the derates act on the
# model's delay arcs but not on its check arcs: a hold constraint lacks 5%
# of the partition's clock latency and 5% of its input path, about 10 ps at
# FF, and the top's sign-off read hold at u_quad0/chan_done_data[188] in
# shift mode 9.4 ps better than flat timing did (run r12).
#
# So each input's constraints are found here as the model finds them, worst
# over the register checks that the input reaches, once with the derates and
# once without. The nominal figures must equal the model's, which shows that
# the two searches agree; the derated ones then replace them in the view.
set view_clocks [all_clocks]
set view_clock_ports {}
foreach clock $view_clocks {
  foreach source [get_property $clock sources] {
    lappend view_clock_ports [get_full_name $source]
  }
}
set view_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] in $view_clock_ports} continue
  lappend view_inputs $port
}
unset_input_delay  $view_inputs
unset_output_delay [all_outputs]
foreach clock $view_clocks {
  set_input_delay 0 -clock $clock $view_inputs
}

proc view_check_margins_by_paths {inputs} {
  set margins [dict create]
  foreach port $inputs {
    set name [get_full_name $port]
    foreach rf {rise fall} {
      foreach {min_max role} {min hold max setup} {
        set best ""
        foreach end [find_timing_paths -${rf}_from $port -path_delay $min_max \
                       -group_path_count 1 -endpoint_path_count 1] {
          if {![$end is_check] || [$end is_output_delay]} continue
          set path  [$end path]
          # The API gives seconds; the Liberty's unit is the user's
          set data  [sta::time_sta_ui [expr {[$end data_arrival_time] - [[$path start_path] arrival]}]]
          set clock [sta::time_sta_ui [$end target_clk_delay]]
          set check [sta::time_sta_ui [$end margin]]
          set value [expr {$role eq "hold" ? $clock - $data + $check : $data - $clock + $check}]
          if {$best eq "" || $value > $best} {
            set best $value
          }
        }
        if {$best ne ""} {
          dict set margins $name $role $rf $best
        }
      }
    }
  }
  return $margins
}
# The same figures from one timing update: with no uncertainty and each input
# arriving at 0, its worst hold slack is minus its hold constraint and its
# worst setup slack the period less its setup constraint. On the r12
# partition both ways agreed to 0.0001 ps; the top, with 1,110 inputs, took
# over two hours a corner by paths. An input under a path exception, such as
# the top's rst_n with its max delay, is not timed against the period: for
# those named in VIEW_EXCEPTION_INPUTS only minus the slack is kept, and the
# view takes the model's figure moved by the derates' change of it. Their
# search by paths had not ended after 30 minutes.
proc view_check_margins_by_slacks {inputs} {
  set margins [dict create]
  set clocks [all_clocks]
  if {[llength $clocks] != 1} {
    error "views.tcl: slack search needs exactly one clock, not [llength $clocks]"
  }
  set_clock_uncertainty 0 $clocks
  set period [sta::time_sta_ui [$clocks period]]
  foreach port $inputs {
    set name [get_full_name $port]
    set offset [expr {$name in $::env(VIEW_EXCEPTION_INPUTS) ? 0.0 : $period}]
    foreach rf {rise fall} {
      set hold  [get_property $port slack_min_$rf]
      set setup [get_property $port slack_max_$rf]
      if {$hold ne "" && $hold < 1e29} {
        dict set margins $name hold $rf [expr {-$hold}]
      }
      if {$setup ne "" && $setup < 1e29} {
        dict set margins $name setup $rf [expr {$offset - $setup}]
      }
    }
  }
  return $margins
}

proc view_check_margins {inputs} {
  if {$::env(VIEW_CHECK_SEARCH) eq "paths"} {
    return [view_check_margins_by_paths $inputs]
  } elseif {$::env(VIEW_CHECK_SEARCH) eq "slacks"} {
    if {![info exists ::env(VIEW_EXCEPTION_INPUTS)]} {
      error "views.tcl: the slack search needs VIEW_EXCEPTION_INPUTS, the inputs under path exceptions"
    }
    return [view_check_margins_by_slacks $inputs]
  }
  error "views.tcl: VIEW_CHECK_SEARCH is paths or slacks, not $::env(VIEW_CHECK_SEARCH)"
}
if {![info exists ::env(VIEW_CHECK_SEARCH)]} {
  error "views.tcl: a timing model needs VIEW_CHECK_SEARCH, paths or slacks"
}

set derated_margins [view_check_margins $view_inputs]
unset_timing_derate
set nominal_margins [view_check_margins $view_inputs]

write_timing_model \
  -library_name [$block getName]_$::env(VIEW_CORNER) \
  -cell_name    [$block getName] \
  $::env(VIEW_LIB)

# Each check arc of the model: its nominal figure is compared and its
# derated one written in
set file [open $::env(VIEW_LIB) r]
set text [read $file]
close $file
set pin ""
set role ""
set rf ""
set lines {}
set replaced 0
set largest_change 0.0
set mismatches {}
foreach line [split $text "\n"] {
  if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> pin]} {
    set role ""
  } elseif {[regexp {^\s*timing_type\s*:\s*(hold|setup)_rising\s*;} $line -> role]} {
  } elseif {[regexp {^\s*timing_type\s*:} $line]} {
    set role ""
  } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> rf]} {
  } elseif {$role ne "" && [regexp {^(\s*)values\("\s*(-?[0-9.eE+-]+)\s*"\);\s*$} $line -> indent model]} {
    if {![dict exists $nominal_margins $pin $role $rf] || ![dict exists $derated_margins $pin $role $rf]} {
      lappend mismatches "$pin $role $rf: the model has $model, the search found no check"
    } else {
      set nominal [dict get $nominal_margins $pin $role $rf]
      set derated [dict get $derated_margins $pin $role $rf]
      if {[info exists ::env(VIEW_EXCEPTION_INPUTS)] && $pin in $::env(VIEW_EXCEPTION_INPUTS)} {
        set derated [expr {$model + $derated - $nominal}]
        puts [format "views.tcl: %s %s %s under an exception, model %.3f, derated %.3f" $pin $role $rf $model $derated]
      } elseif {abs($nominal - $model) > 0.05} {
        lappend mismatches [format "%s %s %s: model %.3f, nominal search %.3f" $pin $role $rf $model $nominal]
      }
      set line [format {%svalues("%.5f");} $indent $derated]
      set largest_change [expr {max($largest_change, $derated - $model)}]
      incr replaced
    }
  }
  lappend lines $line
}
if {[llength $mismatches]} {
  foreach mismatch [lrange $mismatches 0 19] {
    puts "views.tcl: $mismatch"
  }
  error "views.tcl: [llength $mismatches] check arcs differ between the model and the search"
}
if {$replaced == 0} {
  error "views.tcl: no check arc in $::env(VIEW_LIB)"
}
set file [open $::env(VIEW_LIB) w]
puts -nonewline $file [join $lines "\n"]
close $file
puts [format "views.tcl: %d check arcs derated, largest change %.1f ps" $replaced $largest_change]

# The model carries no slew limit of its own, so a top net could bring any
# slew to the block's inputs unseen by repair and by the electrical check
# (up to 897 ps at SS on rcs_top run r11). Each input pin gets the kit's
# default_max_transition of this corner, the limit of the cells behind it.
set kit_lib [lindex [asap7_liberty $::env(VIEW_CORNER) RVT] 1]
set limit ""
foreach line [split [exec gzip -dc $kit_lib] "\n"] {
  if {[regexp {^\s*default_max_transition\s*:\s*([0-9.]+)\s*;} $line -> limit]} {
    break
  }
}
if {$limit eq ""} {
  error "views.tcl: no default_max_transition in $kit_lib"
}
set file [open $::env(VIEW_LIB) r]
set text [read $file]
close $file
set count 0
set lines {}
foreach line [split $text "\n"] {
  lappend lines $line
  if {[regexp {^(\s*)direction : input;$} $line -> indent]} {
    lappend lines "${indent}max_transition : $limit;"
    incr count
  }
}
if {$count == 0} {
  error "views.tcl: no input pin in $::env(VIEW_LIB)"
}
set file [open $::env(VIEW_LIB) w]
puts -nonewline $file [join $lines "\n"]
close $file
puts "views.tcl: max_transition $limit on $count input pins"

