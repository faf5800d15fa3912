# ============================================================================
# views.tcl  Abstract LEF or one corner's timing model of a block
# ============================================================================

# The LEF needs VIEW_DB and VIEW_LEF. A timing model needs VIEW_DB, VIEW_SDC,
# VIEW_MODE, VIEW_CORNER, VIEW_VT, VIEW_MACROS and VIEW_LIB (VIEW_LATENCY
# for the mean register clock arrival, VIEW_SPEF for a copy of the parasitics
# and VIEW_BLOCK_LIBS for blocks inside, too; VIEW_PARASITICS, the final
# extraction's SPEF, for a routed database), and takes one
# corner a session: with several loaded, every model gets the slow corner's
# clock to output.
source flow/common/asap7.tcl
source flow/common/names.tcl

read_db $::env(VIEW_DB)
set block [ord::get_db_block]

if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  exit
}

# Hardened blocks inside come as {corner file ...}
set block_libs {}
if {[info exists ::env(VIEW_BLOCK_LIBS)]} {
  set block_libs $::env(VIEW_BLOCK_LIBS)
}
asap7_read_liberty $::env(VIEW_CORNER) $::env(VIEW_VT) $::env(VIEW_MACROS) $block_libs
asap7_wire_rc

# A routed database is timed on extracted wires through its built tree,
# a placed one on estimated wires with an ideal clock
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set ::clock_tree_built $routed

# The SDC leaves its input driver out, which the model would otherwise count
# into every arc
set ::sdc_for_views   1
set ::env(SIGNOFF_MODE) $::env(VIEW_MODE)
read_sdc $::env(VIEW_SDC)
if {$routed} {
  # The wires come from the final extraction's SPEF (VIEW_PARASITICS), read
  # on the database's net names as extract.tcl renamed them. An extraction
  # in this session would reach the timer without its wire resistance: the
  # views written so until run r08 put the partition's leaves 40 to 50 ps
  # too early at FF.
  if {![info exists ::env(VIEW_PARASITICS)] || ![file exists $::env(VIEW_PARASITICS)]} {
    error "views.tcl: a routed database needs VIEW_PARASITICS, the SPEF of extract.tcl"
  }
  asap7_rename_instance_nets $block
  read_spef $::env(VIEW_PARASITICS)
  if {[info exists ::env(VIEW_SPEF)]} {
    file copy -force $::env(VIEW_PARASITICS) $::env(VIEW_SPEF)
  }
} else {
  estimate_parasitics -placement
}

# The model counts from the clock port, so no source latency is added
set_clock_latency -source 0 [all_clocks]

# The top clocks the block's clock pin early by its mean register arrival
if {[info exists ::env(VIEW_LATENCY)]} {
  set file [open $::env(VIEW_LATENCY) w]
  foreach clock [all_clocks] {
    puts $file [format "%s %s %.1f" [get_name $clock] $::env(VIEW_CORNER) \
      [mean_clock_arrival [get_name $clock]]]
  }
  close $file
}
write_timing_model \
  -library_name [$block getName]_$::env(VIEW_CORNER) \
  -cell_name    [$block getName] \
  $::env(VIEW_LIB)

# The model carries no slew limit of its own, so a top net could bring any
# slew to the block's inputs unseen by repair and by the electrical check
# (up to 897 ps at SS on rcs_top run r11). Each input pin gets the kit's
# default_max_transition of this corner, the limit of the cells behind it.
set kit_lib [lindex [asap7_liberty $::env(VIEW_CORNER) RVT] 1]
set limit ""
foreach line [split [exec gzip -dc $kit_lib] "\n"] {
  if {[regexp {^\s*default_max_transition\s*:\s*([0-9.]+)\s*;} $line -> limit]} {
    break
  }
}
if {$limit eq ""} {
  error "views.tcl: no default_max_transition in $kit_lib"
}
set file [open $::env(VIEW_LIB) r]
set text [read $file]
close $file
set count 0
set lines {}
foreach line [split $text "\n"] {
  lappend lines $line
  if {[regexp {^(\s*)direction : input;$} $line -> indent]} {
    lappend lines "${indent}max_transition : $limit;"
    incr count
  }
}
if {$count == 0} {
  error "views.tcl: no input pin in $::env(VIEW_LIB)"
}
set file [open $::env(VIEW_LIB) w]
puts -nonewline $file [join $lines "\n"]
close $file
puts "views.tcl: max_transition $limit on $count input pins"

