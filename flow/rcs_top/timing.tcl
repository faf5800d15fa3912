# ============================================================================
# timing.tcl  Placed timing of one mode at one corner
# ============================================================================

source flow/rcs_top/load.tcl
source flow/common/paths.tcl

set mode   $::env(SIGNOFF_MODE)
set corner $::env(TOP_CORNER)
set stage  4_place

top_read_db $stage $corner
top_read_sdc $mode
asap7_wire_rc
estimate_parasitics -placement

set tag   ${mode}_$corner
set lines $top_build/timing_$tag.lines

# ============================================================================
# Summary lines
# ============================================================================

sta::redirect_file_begin $lines
puts "== $mode $corner ($stage, placement parasitics, ideal clocks)"
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
sta::redirect_file_end

# ============================================================================
# Paths
# ============================================================================

sta::redirect_file_begin $top_build/timing_$tag.txt
puts "== worst setup paths, $mode $corner"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1
puts "== worst hold paths, $mode $corner"
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1
sta::redirect_file_end

# Longest paths by endpoint, with their logic depth, for the RTL designer
set file [open $top_build/timing_${tag}_paths.txt w]
puts $file "== 40 worst setup endpoints, $mode $corner: slack (ps), levels, start -> end"
puts $file [report_path_depth max 40]
close $file
