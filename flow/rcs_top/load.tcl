# ============================================================================
# load.tcl  Views and databases of the top level stages
# ============================================================================

source flow/common/asap7.tcl

set top_build  $::env(TOP_BUILD)
set quad_views $::env(QUAD_VIEWS)
set flavours   $::env(TOP_VT)
set quad_libs  [list SS $quad_views/rcs_quad_slow.lib FF $quad_views/rcs_quad_fast.lib]

# Technology, cells, macros and the partition abstract, for a netlist
proc top_read_views {corner} {
  global flavours quad_views quad_libs
  asap7_read_lefs $flavours {fakeram7_256x32} [list $quad_views/rcs_quad.lef]
  asap7_read_liberty [list $corner] $flavours {fakeram7_256x32} $quad_libs
}

# A stage's database with the Liberty of one corner
proc top_read_db {stage corner} {
  global top_build flavours quad_libs
  read_db $top_build/$stage.odb
  asap7_read_liberty [list $corner] $flavours {fakeram7_256x32} $quad_libs
}

# Constraints of one mode
proc top_read_sdc {mode} {
  set ::env(SIGNOFF_MODE) $mode
  read_sdc flow/rcs_top/rcs_top.sdc
}

# Port buffers. Every port that switches gets one. Ports that drive nothing
# yet (the top's scan inputs) are left for the scan stage.
proc port_buffered {bterm} {
  set iterms [[$bterm getNet] getITerms]
  return [expr {[llength $iterms] == 1
    && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]}]
}

# Place inside the core next to a port, in DBU
proc port_site {bterm} {
  set core [[ord::get_db_block] getCoreArea]
  set box  [$bterm getBBox]
  set gap  [ord::microns_to_dbu 1.0]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $gap), [$core xMax] - $gap)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $gap), [$core yMax] - $gap)}]
  return [list $x $y]
}

proc buffer_port {bterm} {
  set block [ord::get_db_block]
  set name  [string map {[ _ ] {}} [$bterm getName]]
  set net   [$bterm getNet]
  lassign [port_site $bterm] x y
  if {[$bterm getIoType] eq "INPUT"} {
    insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_L -buffer_name input_$name \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    return
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] output_$name]
  set port_net [odb::dbNet_create $block output_${name}_net]
  $bterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $bterm connect $port_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

proc buffer_open_ports {} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[llength [[$bterm getNet] getITerms]] == 0} continue
    if {[port_buffered $bterm]} continue
    buffer_port $bterm
    lappend names [$bterm getName]
  }
  puts "place: [llength $names] more port buffers: [lsort -dictionary $names]"
}

