# ============================================================================
# cts.tcl  Register tree with its root held back
# ============================================================================

source flow/rcs_top/load.tcl

# One corner: with two, the tree builder finds no layout for its dummy
# loads (CTS-0118)
top_read_db 4_place SS
top_read_sdc all
asap7_dont_use
asap7_wire_rc

set db    [ord::get_db]
set block [ord::get_db_block]

# The platform's clock wire estimate (51 ohm/um) is nearly three times M5's
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7

# ============================================================================
# Partition neighbours
# ============================================================================

# The top registers on a partition's port paths, by their clock pins:
# those that launch into its inputs and those that its outputs reach
proc clock_pin_of {pin} {
  set pins [[$pin instance] pin_iterator]
  set found ""
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other port_name] eq "CLK"} {
      set found $other
    }
  }
  $pins finish
  return $found
}

# The path ends of one search are gone once the next one starts, so each
# is read at once
proc partition_neighbours {name} {
  set cell   [get_cells $name]
  set clocks {}
  set inputs  [get_pins -of_objects $cell -filter "direction == input"]
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  foreach search [list \
      [list -to $inputs -endpoint_path_count 4 -unique_paths_to_endpoint] \
      [list -from $outputs -endpoint_path_count 1]] {
    foreach path [find_timing_paths {*}$search -path_delay max -group_path_count 100000] {
      foreach end {startpoint endpoint} {
        set pin [get_property $path $end]
        if {[$pin is_top_level_port] || [[$pin instance] cell] eq [$cell cell]} continue
        set clock [clock_pin_of $pin]
        if {$clock ne ""} {
          dict set clocks [get_full_name $clock] $clock
        }
      }
    }
  }
  return [dict values $clocks]
}

# Found while the partitions are clocked, since their port paths are timed
# only then
set quad_neighbours {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rcs_quad"} {
    dict set quad_neighbours [$inst getName] [partition_neighbours [$inst getName]]
  }
}

# ============================================================================
# Macros and partitions off the tree
# ============================================================================

# The tree builder would put the SRAMs and partitions on a macro tree of
# their own, clocked apart from the registers that feed them. Their clock
# pins are taken off and hung on the register tree once it is built.
set ram_clocks  {}
set quad_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set pin [$inst findITerm clk]
  if {[$master getName] eq "rcs_quad"} {
    dict set quad_clocks [$inst getName] $pin
  } else {
    dict set ram_clocks [$inst getName] $pin
  }
  $pin disconnect
}
puts "cts: [dict size $ram_clocks] SRAM and [dict size $quad_clocks] partition clock pins off the tree"

# ============================================================================
# Register tree
# ============================================================================

clock_tree_synthesis \
  -buf_list               BUFx12f_ASAP7_75t_L \
  -root_buf               BUFx24_ASAP7_75t_L \
  -sink_clustering_enable \
  -repair_clock_nets

# The outer partitions' clock pins stand about 190 um from the clock root
# and need more than their share of the tree's latency to get there. The
# register tree is held back behind hold_back_stages BUFx24 buffers at its
# root, which the partitions and SRAMs need not pass.
#
# A feed to an outer partition is four BUFx24 and the pin's driver, gate
# bound (about 29 ps of gate and 6 ps of wire a stage at SS): on the r13
# tree it reached the pin 158 ps after the multiplexer at SS and 112 ps at
# FF, where the partition's registers asked for 137 and 80 ps, so u_quad0
# and u_quad3 were clocked 34 to 41 ps late at both corners. A hold-back
# stage adds about 25 ps at SS and 15 ps at FF to the register tree alone;
# two more than the three of r13 bring the outer partitions within about
# 15 ps of their registers' target at both corners, which the early clock
# stage checks.
set hold_back_stages 5
set root_buffer [$block findInst clkbuf_0_clk]
if {$root_buffer eq "NULL"} {
  error "cts: no root buffer clkbuf_0_clk"
}
set root_input [$root_buffer findITerm A]
set net        [$root_input getNet]
set mux_net    [$net getName]
lassign [$root_buffer getLocation] root_x root_y
$root_input disconnect
for {set k 0} {$k < $hold_back_stages} {incr k} {
  set buffer [odb::dbInst_create $block [$db findMaster BUFx24_ASAP7_75t_L] clock_hold_back_$k]
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block clock_hold_back_${k}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $buffer setLocation $root_x [expr {$root_y + ($k + 1) * [[$buffer getMaster] getHeight]}]
  $buffer setPlacementStatus PLACED
}
$root_input connect $net
detailed_placement

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ============================================================================
# Save
# ============================================================================

# The partition neighbours are found only while the partitions are clocked,
# so the early clock stage reads them from here
set handle [open $top_build/5_1_cts.neighbours w]
dict for {name pins} $quad_neighbours {
  puts $handle [list $name [lmap pin $pins {get_full_name $pin}]]
}
close $handle

report_clock_skew
report_design_area

write_db $top_build/5_1_cts.odb
