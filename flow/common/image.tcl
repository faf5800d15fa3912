# ============================================================================
# image.tcl  Layout picture of a database
# ============================================================================

# Needs IMAGE_DB and IMAGE_PNG. The picture is drawn by the GUI, which runs
# without a display under QT_QPA_PLATFORM=offscreen.
read_db $::env(IMAGE_DB)

# Cells, macros, blockages and pins; supply straps and taps hidden
gui::show {
  gui::set_display_controls "Nets/Power"           visible false
  gui::set_display_controls "Nets/Ground"          visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::fit
  save_image -width 1000 $::env(IMAGE_PNG)
} false
