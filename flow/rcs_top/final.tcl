# ============================================================================
# final.tcl  Final database, DEF and netlist
# ============================================================================

source flow/rcs_top/load.tcl

read_db $top_build/5_6_eco_hold.odb
global_connect

write_db  $top_build/6_final.odb
write_def $top_build/6_final.def

# The netlist leaves out cells without signal pins (taps, fillers, decaps)
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {$name in $physical || [$master isBlock]} continue
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    lappend physical $name
  }
}
write_verilog -remove_cells $physical $top_build/6_final.v
