# ============================================================================
# paths.tcl  Worst path endpoints with their logic depth
# ============================================================================

# One line a path: slack, logic levels (cells between the launching and the
# capturing register or port, buffers and inverters counted apart), start and
# end.
proc report_path_depth {path_delay count} {
  set lines {}
  set clock_sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_sources [get_full_name $source]
    }
  }
  foreach path_end [find_timing_paths -path_delay $path_delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set path   [$path_end path]
    set cells  {}
    foreach pin [$path pins] {
      set inst [$pin instance]
      if {$inst ne "NULL" && [lindex $cells end] ne $inst} {
        lappend cells $inst
      }
    }
    set start ""
    foreach pin [lreverse [$path pins]] {
      if {[get_full_name $pin] ni $clock_sources} {
        set start [get_full_name [expr {[$pin is_top_level_port] ? $pin : [$pin instance]}]]
        break
      }
    }
    set logic    0
    set buffers  0
    foreach inst $cells {
      set cell [get_property $inst ref_name]
      if {[regexp {^(SDF|DFF|ICG|fakeram)} $cell]} {
        continue
      }
      if {[regexp {^(BUF|INV|HB|CKINV)} $cell]} {
        incr buffers
      } else {
        incr logic
      }
    }
    lappend lines [format "%9.1f  %3d logic  %3d buffer  %s -> %s" \
      [sta::time_sta_ui [$path_end slack]] $logic $buffers \
      $start [get_full_name [$path_end pin]]]
  }
  return [join $lines "\n"]
}
