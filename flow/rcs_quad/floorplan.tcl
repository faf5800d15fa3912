# ============================================================================
# floorplan.tcl  Partition outline, banks, pins and scan flops
# ============================================================================

source flow/rcs_quad/settings.tcl

asap7_read_lefs $flavours $macros
asap7_read_liberty SS $flavours $macros
read_verilog $netlist
link_design rcs_quad
quad_constraints func

set db    [ord::get_db]
set block [ord::get_db_block]

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {um} {
  return [ord::microns_to_dbu $um]
}

# ============================================================================
# Outline
# ============================================================================

# Cell area as placed, with every flop at the size of its scan twin
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set area [expr {[um [$scan_master getWidth]] * [um [$scan_master getHeight]]}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# Core of the planned aspect, both sides on the outline grid
set core_area   [expr {($cell_area + $macro_area) / $utilization}]
set core_width  [expr {ceil(sqrt($core_area / $aspect) / $outline_grid) * $outline_grid}]
set core_height [expr {ceil($core_area / $core_width / $outline_grid) * $outline_grid}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site      asap7sc7p5t
source $asap7_dir/openRoad/make_tracks.tcl

set core    [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]

# ============================================================================
# Banks
# ============================================================================

# Channels 0 and 1 stand on the west edge, mirrored so that their pins face
# east, and 2 and 3 on the east edge with their pins facing west. Each pair
# is stacked in the southern half, the lower channel of the pair nearest its
# corner's ports (0 and 3 at the bottom).
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {g_bank\\?\[(\d+)} [$inst getName] -> channel]} {
    dict set banks $channel $inst
  }
}
if {[lsort [dict keys $banks]] ne {0 1 2 3}} {
  error "floorplan: banks found for channels [dict keys $banks]"
}

set bank_master [[dict get $banks 0] getMaster]
set bank_width  [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]

# Bank rows on a common multiple of the row height and the M4 pitch, so that
# the bank pins sit on M4 tracks; east banks on the site grid
set bank_grid   2.16
set site_width  0.054
set lower_y     [expr {ceil(($core_ly + $bank_base) / $bank_grid) * $bank_grid}]
set upper_y     [expr {ceil(($lower_y + $bank_height + $bank_gap) / $bank_grid) * $bank_grid}]
set east_x      [expr {$core_lx + floor(($core_ux - $bank_width - $core_lx) / $site_width) * $site_width}]

set bank_places [dict create \
  0 [list $core_lx $lower_y MY] \
  1 [list $core_lx $upper_y MY] \
  2 [list $east_x  $upper_y R0] \
  3 [list $east_x  $lower_y R0]]

dict for {channel place} $bank_places {
  lassign $place x y orientation
  place_macro -macro_name [[dict get $banks $channel] getName] -location [list $x $y] -orientation $orientation -exact
  [dict get $banks $channel] setPlacementStatus FIRM
}

# Hold-buffer channel on each pin side: the placer keeps logic out of it, so
# hold buffers on the macro inputs land beside the pins.
dict for {channel inst} $banks {
  set box [$inst getBBox]
  if {[lindex [dict get $bank_places $channel] 2] eq "MY"} {
    set x1 [expr {[um [$box xMax]] + $bank_halo}]
    set x2 [expr {$x1 + $hold_channel}]
  } else {
    set x2 [expr {[um [$box xMin]] - $bank_halo}]
    set x1 [expr {$x2 - $hold_channel}]
  }
  set blockage [odb::dbBlockage_create $block [dbu $x1] [$box yMin] [dbu $x2] [$box yMax]]
  $blockage setSoft
}

# ============================================================================
# Pins
# ============================================================================

# Free M5 tracks on the edges, clear of the M5 power straps
set track_pitch  0.048
set track_offset 0.012
set strap_band   [expr {2 * $m5_width + $m5_spacing}]
set free_tracks  {}
for {set x [expr {$track_offset + ceil(($core_lx - $track_offset) / $track_pitch) * $track_pitch}]} {$x <= $core_ux} {set x [expr {$x + $track_pitch}]} {
  set phase [expr {fmod($x - $core_lx - $m5_offset + 0.1, $m5_pitch)}]
  if {$phase < 0} {
    set phase [expr {$phase + $m5_pitch}]
  }
  if {$phase > $strap_band + 0.2} {
    lappend free_tracks [format %.3f $x]
  }
}
set used_tracks {north {} south {}}

# Bits of the ports that match a pattern, in index order
proc port_bits {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Spreads pins evenly over the free tracks of one edge between x1 and x2
proc place_edge_pins {edge names x1 x2} {
  global free_tracks used_tracks pin_layer pin_size die_height
  set tracks {}
  foreach x $free_tracks {
    if {$x >= $x1 && $x <= $x2 && $x ni [dict get $used_tracks $edge]} {
      lappend tracks $x
    }
  }
  set count [llength $names]
  if {$count > [llength $tracks]} {
    error "floorplan: $count pins on $edge between $x1 and $x2 um, [llength $tracks] tracks"
  }
  set half [expr {[lindex $pin_size 1] / 2}]
  set y    [expr {$edge eq "north" ? $die_height - $half : $half}]
  for {set i 0} {$i < $count} {incr i} {
    set x [lindex $tracks [expr {int(($i + 0.5) * [llength $tracks] / $count)}]]
    place_pin -pin_name [lindex $names $i] -layer $pin_layer -location [list $x $y] \
      -pin_size $pin_size -force_to_die_boundary -placed_status
    dict lappend used_tracks $edge $x
  }
}

# North: each chain's scan ports above its strip of flops
set chains [llength [port_bits scan_in*]]
set strip  [expr {($core_ux - $core_lx) / $chains}]
for {set k 0} {$k < $chains} {incr k} {
  set centre [expr {$core_lx + ($k + 0.5) * $strip}]
  place_edge_pins north [list "scan_in\[$k\]" "scan_out\[$k\]"] [expr {$centre - 0.5}] [expr {$centre + 0.5}]
}

# North: top side interfaces from west to east, BIST nearest the controller
set north [concat \
  [port_bits bist_*] \
  [port_bits cfg_*] \
  [port_bits disp_*] \
  [port_bits clk] [port_bits rst_n] [port_bits scan_en] \
  [port_bits retire_*] \
  [port_bits credit_*] \
  [port_bits cpl_*]]
place_edge_pins north $north $core_lx $core_ux

# South: channels in order with both lanes between channels 1 and 2, each
# group's span in proportion to its pins
proc channel_bits {channel} {
  set desc [expr {$channel * 68}]
  set done [expr {$channel * 52}]
  set bits [list "chan_desc_valid\[$channel\]"]
  for {set i 0} {$i < 68} {incr i} {
    lappend bits "chan_desc_data\[[expr {$desc + $i}]\]"
  }
  lappend bits "chan_ready\[$channel\]" "chan_done_valid\[$channel\]" "chan_done_ready\[$channel\]"
  for {set i 0} {$i < 52} {incr i} {
    lappend bits "chan_done_data\[[expr {$done + $i}]\]"
  }
  return $bits
}

proc lane_bits {lane} {
  set data [expr {$lane * 35}]
  set bits [list "lane_req_valid\[$lane\]"]
  for {set i 0} {$i < 35} {incr i} {
    lappend bits "lane_req_data\[[expr {$data + $i}]\]"
  }
  lappend bits "lane_ready\[$lane\]"
  return $bits
}

set south_groups [list [channel_bits 0] [channel_bits 1] [lane_bits 0] [lane_bits 1] [channel_bits 2] [channel_bits 3]]
set south_count  [llength [concat {*}$south_groups]]
if {$south_count != [llength [concat [port_bits chan_*] [port_bits lane_*]]]} {
  error "floorplan: south groups hold $south_count pins, the netlist [llength [concat [port_bits chan_*] [port_bits lane_*]]]"
}
set group_gap 0.5
set span      [expr {$core_ux - $core_lx - $group_gap * ([llength $south_groups] - 1)}]
set x         $core_lx
foreach group $south_groups {
  set width [expr {$span * [llength $group] / $south_count}]
  place_edge_pins south $group $x [expr {$x + $width}]
  set x [expr {$x + $width + $group_gap}]
}

# Every signal port placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "floorplan: port [$bterm getName] has no place"
  }
}

# ============================================================================
# Scan flops
# ============================================================================

scan_swap scan_en

write_db $build/2_1_floorplan.odb
