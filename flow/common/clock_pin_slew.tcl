# ============================================================================
# clock_pin_slew.tcl  Transition at the partitions' clock pins
# ============================================================================

# One mode and corner a session (SLEW_MODE, SLEW_CORNER), on the final top
# (SLEW_DB) with the partition views (SLEW_BLOCK_LIBS) and the final
# extraction (SLEW_SPEF). Writes the rise and fall transition at each
# partition's clock pin to SLEW_RESULT.
source flow/common/asap7.tcl
source flow/common/names.tcl

set corner $::env(SLEW_CORNER)
set mode   $::env(SLEW_MODE)
set out    [open $::env(SLEW_RESULT) w]
puts $out "session $mode $corner"

read_db $::env(SLEW_DB)
set block [ord::get_db_block]
asap7_read_liberty [list $corner] $::env(SLEW_VT) $::env(SLEW_MACROS) $::env(SLEW_BLOCK_LIBS)
asap7_rename_instance_nets $block

set copies {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SLEW_BLOCK)} {
    lappend copies [$inst getName]
  }
}
puts $out "copies [llength $copies]"

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(SLEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SLEW_SPEF)
foreach copy [lsort $copies] {
  set pin  [get_pins $copy/clk]
  set rise [get_property $pin slew_max_rise]
  set fall [get_property $pin slew_max_fall]
  puts $out [format "slew %s %.2f %.2f" $copy $rise $fall]
}
puts $out "complete"
close $out
