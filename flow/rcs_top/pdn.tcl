# ============================================================================
# pdn.tcl  Power grid of the top and its joints to the partitions
# ============================================================================

source flow/rcs_top/load.tcl
top_read_db 2_floorplan SS

# ============================================================================
# Nets
# ============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# Rails and M5 and M6 straps stop at the partitions, whose own M6 straps
# are their power pins. M7 straps sit in the free 8 um between the reserved
# bands (x from 12k to 12k + 4 um from the die edge), so the offset counts
# from the core edge.
set core_x0   [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
set m7_offset [expr {5.0 - $core_x0}]

define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 1.456 -pitch 12.0 -offset $m7_offset
add_pdn_stripe -grid top -layer M8 -width 1.600 -spacing 2.400 -pitch 24.0 -offset 6.0
add_pdn_stripe -grid top -layer M9 -width 1.600 -spacing 2.400 -pitch 24.0 -offset 6.0

# pdngen's default V6 and V8 arrays break the deck's cut spacing, so both
# joints get a wider cut pitch.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# ============================================================================
# Partitions and macros
# ============================================================================

# Partition M6 straps join the M7 straps above them
define_pdn_grid -name quad_grid -voltage_domains CORE -macro -cells rcs_quad
add_pdn_connect -grid quad_grid -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAM supply pins on M4 join the M5 straps that cross the macro
define_pdn_grid -name ram_grid -voltage_domains CORE -macro -cells fakeram7_256x32 \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid ram_grid -layers {M4 M5}

pdngen

# ============================================================================
# Checks
# ============================================================================

# The kit gives M8 and M9 no resistance, which stops the grid analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
check_power_grid -net VDD
check_power_grid -net VSS

write_db $top_build/3_pdn.odb
