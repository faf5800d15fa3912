# ============================================================================
# settings.tcl  Partition paths, views and floorplan figures
# ============================================================================

source flow/common/asap7.tcl
source flow/common/scan.tcl

# Paths
set build          build/rcs_quad
set netlist        $build/1_synth.v
set sdc            flow/rcs_quad/rcs_quad.sdc

# Views, flavours as in synthesis
set flavours       $::env(QUAD_VT)
set macros         {fakeram7_128x64}
set primary        [string map {VT ""} [lindex $flavours 0]]

# Outline (um), at the planned utilization and the plan's aspect of 116 by 88
set utilization    0.53
set aspect         [expr {116.0 / 88.0}]
set core_margin    1.08
set outline_grid   0.54

# Banks (um): keep-out all round, a hold-buffer channel on the pin side, a
# band of rows below for the channel port registers, a gap between the pair
set bank_halo      1.08
set hold_channel   4.32
set bank_base      8.64
set bank_gap       5.4

# Power straps (um), M6 straps are the partition's supply pins
set m5_width       0.12
set m5_spacing     0.072
set m5_pitch       5.4
set m5_offset      0.3
set m6_width       0.288
set m6_spacing     0.096
set m6_pitch       5.4
set m6_offset      0.513

# Signal pins on M5 (um)
set pin_layer      M5
set pin_size       {0.024 0.192}

# Placement
set place_density  0.60
set chain_limit    400

# Session setup: database, views of the given corners, parasitics
proc quad_open {database corners} {
  global flavours macros
  read_db $database
  asap7_read_liberty $corners $flavours $macros
  asap7_dont_use
  asap7_wire_rc
}

# Constraints of one mode
proc quad_constraints {mode} {
  global sdc
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $sdc
}
