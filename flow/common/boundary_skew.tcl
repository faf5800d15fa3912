# ============================================================================
# boundary_skew.tcl  Clock arrival at partition boundary registers
# ============================================================================

# Sourced by flat_timing.tcl after its constraints step (FLAT_AFTER), with
# the flat design, its parasitics and the mode's SDC loaded. For each port of
# each partition copy, the registers in its fan-in and fan-out on either side
# are its boundary registers. Writes each one's clock arrival and ends the
# session.

set out [open $::env(BOUNDARY_RESULT) w]
puts $out "session $mode $corner"

# Nominal arrivals: the derates would move each side by its own latency
unset_timing_derate
sta::worst_slack_cmd max

proc clock_pin_of {inst} {
  set found ""
  set pins [$inst pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin port_name] in {CLK clk}} {
      set found $pin
    }
  }
  $pins finish
  return $found
}

# Clock arrival midway between early and late, rising edge, in ps
proc clock_arrival {inst} {
  set pin [clock_pin_of $inst]
  if {$pin eq ""} {
    return ""
  }
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    return ""
  }
  return [expr {($late + $early) / 2.0}]
}

proc registers_of {pins} {
  set found {}
  foreach pin $pins {
    if {[$pin is_top_level_port]} continue
    dict set found [get_full_name [$pin instance]] [$pin instance]
  }
  return $found
}

foreach copy $instances {
  set sides [dict create top {} partition {}]
  set crossings 0
  foreach port [get_pins $copy/*] {
    if {[get_full_name $port] eq "$copy/clk"} continue
    if {[get_property $port direction] eq "input"} {
      set outside [registers_of [get_fanin -to $port -startpoints_only -flat]]
      set inside  [registers_of [get_fanout -from $port -endpoints_only -flat]]
    } else {
      set inside  [registers_of [get_fanin -to $port -startpoints_only -flat]]
      set outside [registers_of [get_fanout -from $port -endpoints_only -flat]]
    }
    if {![dict size $outside] || ![dict size $inside]} continue
    incr crossings
    dict set sides top       [dict merge [dict get $sides top] $outside]
    dict set sides partition [dict merge [dict get $sides partition] $inside]
  }
  foreach side {top partition} {
    dict for {name inst} [dict get $sides $side] {
      set arrival [clock_arrival $inst]
      if {$arrival eq ""} {
        puts $out "unclocked $copy $side $name"
        continue
      }
      puts $out [format "register %s %s %s %.2f" $copy $side $name $arrival]
    }
  }
  # The clock at the partition's pin, from the flat net's first load inside
  set pin_arrival ""
  foreach load [get_fanout -from [get_pins $copy/clk] -levels 1 -flat] {
    if {[$load is_top_level_port] || [get_property $load direction] ne "input"} continue
    set arrival [expr {([get_property $load arrival_max_rise] + [get_property $load arrival_min_rise]) / 2.0}]
    if {$pin_arrival eq "" || $arrival < $pin_arrival} {
      set pin_arrival $arrival
    }
  }
  if {$pin_arrival ne ""} {
    puts $out [format "pin %s %.2f" $copy $pin_arrival]
  }
  puts $out "paths $copy $crossings"
  flush $out
}
puts $out "complete"
close $out
exit
