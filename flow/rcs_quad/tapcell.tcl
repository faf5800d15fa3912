# ============================================================================
# tapcell.tcl  Row cuts around the banks, well taps and end caps
# ============================================================================

source flow/rcs_quad/settings.tcl

read_db $build/2_1_floorplan.odb

# Banks stand flush with the core edge, so no short row is left beside them
# without a tap. Taps 25 um apart keep every cell within 12.5 um of one.
tapcell \
  -distance       25 \
  -tapcell_master TAPCELL_ASAP7_75t_$primary \
  -endcap_master  TAPCELL_ASAP7_75t_$primary \
  -halo_width_x   $bank_halo \
  -halo_width_y   $bank_halo

write_db $build/2_2_tapcell.odb
