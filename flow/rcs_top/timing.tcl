# ============================================================================
# timing.tcl  Placed timing of one mode at one corner
# ============================================================================

source flow/rcs_top/load.tcl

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

# Longest paths by endpoint, with their depth from the launching register
# or port, for the RTL designer
proc path_depth {path_end} {
  set cells {}
  foreach point [lrange [get_property $path_end points] 1 end-1] {
    set inst [[get_property $point pin] instance]
    if {$inst ne "NULL" && [lindex $cells end] ne $inst} {
      lappend cells $inst
    }
  }
  set logic   0
  set buffers 0
  foreach inst $cells {
    if {[regexp {^(BUF|INV|HB)} [get_property $inst ref_name]]} {
      incr buffers
    } else {
      incr logic
    }
  }
  return [list $logic $buffers]
}

set file [open $top_build/timing_${tag}_paths.txt w]
puts $file "== 40 worst setup endpoints, $mode $corner: slack (ps), levels, start -> end"
foreach path_end [find_timing_paths -path_delay max -group_path_count 40 \
                    -endpoint_path_count 1 -sort_by_slack] {
  lassign [path_depth $path_end] logic buffers
  puts $file [format "%9.1f  %3d logic  %3d buffer  %s -> %s" \
    [sta::time_sta_ui [$path_end slack]] $logic $buffers \
    [get_full_name [get_property $path_end startpoint]] \
    [get_full_name [get_property $path_end endpoint]]]
}
close $file
