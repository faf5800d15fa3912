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

source flow/rcs_top/grid.tcl

# ============================================================================
# Checks
# ============================================================================

# The kit gives M8 and M9 no resistance, which stops the grid analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
check_power_grid -net VDD
check_power_grid -net VSS

write_db $top_build/3_pdn.odb
