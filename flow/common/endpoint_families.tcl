# ============================================================================
# endpoint_families.tcl  Worst endpoints of a level, grouped by register
# ============================================================================

# One mode and corner a session (FAMILY_MODE, FAMILY_CORNER) on a final
# database (FAMILY_DB) with its extraction (FAMILY_SPEF) and SDC
# (FAMILY_SDC). Writes the worst FAMILY_COUNT setup or hold endpoints
# (FAMILY_CHECK max or min), grouped by name with bit indices taken out.
source flow/common/asap7.tcl
source flow/common/names.tcl

set corner $::env(FAMILY_CORNER)
read_db $::env(FAMILY_DB)
set block [ord::get_db_block]
asap7_read_liberty [list $corner] $::env(FAMILY_VT) $::env(FAMILY_MACROS) $::env(FAMILY_BLOCK_LIBS)
asap7_rename_instance_nets $block

# The SPEF comes before the SDC: the SDC takes its port budgets' reference
# from the mean register clock arrival when it is read, and with the wires
# read after it the partition's input hold came out 2.0 ps low (+4.1 ps
# against sign-off's +6.1 ps, record r14, section 6)
read_spef $::env(FAMILY_SPEF)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(FAMILY_MODE)
read_sdc $::env(FAMILY_SDC)
set_propagated_clock [all_clocks]

set families [dict create]
set ends [find_timing_paths -path_delay $::env(FAMILY_CHECK) -group_path_count $::env(FAMILY_COUNT) \
            -endpoint_path_count 1 -sort_by_slack]
foreach end $ends {
  set slack [sta::time_sta_ui [$end slack]]
  set start [get_full_name [get_property $end startpoint]]
  set stop  [get_full_name [get_property $end endpoint]]
  set key {}
  foreach name [list $start $stop] {
    regsub -all {\\?\[[0-9]+\\?\]} $name {[*]} name
    regsub -all {_[0-9]+_} $name {_N_} name
    lappend key $name
  }
  if {[dict exists $families $key]} {
    lassign [dict get $families $key] count worst
    dict set families $key [list [incr count] [expr {min($worst, $slack)}]]
  } else {
    dict set families $key [list 1 $slack]
  }
}

set out [open $::env(FAMILY_REPORT) w]
puts $out "worst $::env(FAMILY_COUNT) [expr {$::env(FAMILY_CHECK) eq "max" ? "setup" : "hold"}] endpoints, $::env(FAMILY_MODE) at $corner"
foreach entry [lsort -real -index 2 [lmap {key value} $families {list $key [lindex $value 0] [lindex $value 1]}]] {
  lassign $entry key count worst
  puts $out [format "%8.1f ps %5d  %s  ->  %s" $worst $count [lindex $key 0] [lindex $key 1]]
}
close $out
