# ============================================================================
# extract.tcl  Extracted parasitics and netlist of a final database
# ============================================================================

# Needs EXTRACT_DB, EXTRACT_DIR and EXTRACT_CORNERS. The netlist is written
# in the same session as the SPEF, so that both carry the same names.
source flow/common/asap7.tcl
source flow/common/names.tcl

set folder $::env(EXTRACT_DIR)
file mkdir $folder

read_db $::env(EXTRACT_DB)
set block [ord::get_db_block]

# ============================================================================
# Net names
# ============================================================================

# Nets named like instances are renamed in this session only (see
# asap7_rename_instance_nets); the database is not written back.
set renamed [llength [asap7_rename_instance_nets $block]]

# ============================================================================
# Netlist
# ============================================================================

# Cells without signal pins (taps, fillers, decaps) stay out of the netlist
set physical {}
foreach inst [$block getInsts] {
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
write_verilog -remove_cells $physical $folder/netlist.v

# ============================================================================
# Parasitics
# ============================================================================

# Neither the rules nor the technology LEF give via resistance. The flow's
# databases carry the kit's figures (setRC.tcl, ohms a cut), which are set
# again here so that the wires do not depend on how the database was made.
set tech [ord::get_db_tech]
foreach {cut ohms} {
  V1 17.2
  V2 17.2
  V3 17.2
  V4 11.8
  V5 11.8
  V6  8.2
  V7  8.2
  V8  6.3
} {
  set layer [$tech findLayer $cut]
  if {$layer ne "NULL"} {
    $layer setResistance $ohms
  }
}

# The kit has one rule set, so every corner gets the same wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $asap7_dir/rcx_patterns.rules

set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed == 0} {
  error "extract.tcl: $::env(EXTRACT_DB) has no routed net"
}

foreach corner $::env(EXTRACT_CORNERS) {
  write_spef $folder/$corner.spef
}
puts "extract: [llength [$block getNets]] nets, $routed routed, $renamed renamed, netlist and SPEF in $folder"
