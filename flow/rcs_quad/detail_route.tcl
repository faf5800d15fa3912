# ============================================================================
# detail_route.tcl  Filler cells and detailed route
# ============================================================================

source flow/rcs_quad/settings.tcl

read_db $build/5_3_global_route.odb

# ============================================================================
# Fill
# ============================================================================

# Fillers go in before the router, so that it sees their metal, and every
# row is filled around the taps
filler_placement $fill_cells
global_connect
check_placement -verbose

# ============================================================================
# Route
# ============================================================================

set_routing_layers -signal $route_bottom-$route_top -clock $clock_bottom-$route_top
detailed_route \
  -output_drc $build/reports/route_drc.rpt \
  -verbose    1

check_antennas

write_db $build/5_4_route.odb
