# ============================================================================
# flat_timing.tcl  Flat timing of one mode at one corner in OpenSTA
# ============================================================================

# Run by scripts/flat_timing.py, which sets every FLAT_ variable and judges
# the result file. Any error ends the session with a non-zero exit.

set corner    $::env(FLAT_CORNER)
set mode      $::env(FLAT_MODE)
set top       $::env(FLAT_TOP)
set report    $::env(FLAT_REPORT)
set result    $::env(FLAT_RESULT)
set flavours  $::env(FLAT_VT)
set macros    $::env(FLAT_MACROS)
set block     $::env(FLAT_BLOCK)
set copies    $::env(FLAT_BLOCK_COUNT)

set result_file [open $result w]
proc record {args} {
  global result_file
  puts $result_file [join $args " "]
  flush $result_file
}
record session $mode $corner

# Seconds of each step, for the report
set step_start [clock milliseconds]
proc step_done {name} {
  global step_start
  set now [clock milliseconds]
  record seconds $name [format %.1f [expr {($now - $step_start) / 1000.0}]]
  set step_start $now
}

# ============================================================================
# Liberty
# ============================================================================

# The kit's suppression file is written for OpenROAD
proc suppress_message {tool id} {
  suppress_msg $id
}
source flow/common/asap7.tcl
asap7_read_liberty [list $corner] $flavours $macros
step_done liberty

# ============================================================================
# Netlists
# ============================================================================

foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $top
step_done link

# Every leaf must have a Liberty cell, and every copy of the partition must
# be the partition's own netlist rather than a black box
set unlinked {}
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical]} continue
  if {[get_property $inst liberty_cell] in {"" NULL}} {
    lappend unlinked "[get_full_name $inst] ([get_property $inst ref_name])"
  }
}
set instances {}
if {$block ne ""} {
  foreach inst [get_cells -hierarchical -filter "ref_name == $block" *] {
    if {![get_property $inst is_hierarchical]} {
      lappend unlinked "[get_full_name $inst] ($block, no netlist)"
      continue
    }
    lappend instances [get_full_name $inst]
  }
}
record instances [llength $instances] [lsort $instances]
record unlinked [llength $unlinked]
foreach line [lrange $unlinked 0 19] {
  record unlinked_cell $line
}

# Each port of each copy is connected on both sides
set open_ports {}
foreach inst $instances {
  foreach pin [get_pins $inst/*] {
    set term [$pin term]
    if {[$pin net] eq "NULL" || $term eq "NULL" || [$term net] eq "NULL"} {
      lappend open_ports [get_full_name $pin]
    }
  }
}
record open_ports [llength $open_ports]
step_done structure
foreach name [lrange $open_ports 0 19] {
  record open_port $name
}

# ============================================================================
# Parasitics
# ============================================================================

# The top's SPEF first, then a partition SPEF for each copy under its
# instance path. FLAT_BLOCK_SPEF pairs instance patterns with files, the
# first match winning. Flat names hold slashes, which OpenSTA reads right
# only with the divider that write_spef gives. Sign-off's copies state
# another divider for OpenROAD's reader and are refused here.
proc read_parasitics {} {
  global instances
  set spef $::env(FLAT_SPEF)
  set files [list $spef]
  foreach {pattern file} $::env(FLAT_BLOCK_SPEF) {
    lappend files $file
  }
  foreach file $files {
    set divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
    if {$divider ne "/"} {
      error "flat_timing.tcl: $file has divider $divider; use the SPEF of extract.tcl"
    }
  }
  read_spef $spef
  foreach inst $instances {
    set file ""
    foreach {pattern candidate} $::env(FLAT_BLOCK_SPEF) {
      if {[string match $pattern $inst]} {
        set file $candidate
        break
      }
    }
    if {$file eq ""} {
      error "flat_timing.tcl: no SPEF named for $inst"
    }
    read_spef -path $inst $file
  }
}
read_parasitics
step_done spef

# ============================================================================
# Constraints
# ============================================================================

# Variables as sign-off gives them to the SDC
set ::clock_tree_built 1
set ::SIGNOFF_MODE   $mode
set ::SIGNOFF_CORNER $corner
set ::SIGNOFF_ROLE   [dict get {SS slow TT typical FF fast} $corner]
foreach name {SIGNOFF_MODE SIGNOFF_CORNER SIGNOFF_ROLE} {
  set ::env($name) [set ::$name]
}

# Port budgets count from the mean clock arrival at the level's own
# registers. Sign-off of the top alone sees the partitions and SRAMs as
# macros and leaves them out of that mean, but here their flops and clock
# pins would be counted too and move every port budget. While the SDC is
# read, the register list that the mean is taken over is narrowed to flops
# outside the partition copies and the kit macros.
rename ::sta::all_registers ::sta::all_registers_flat
proc ::sta::all_registers {args} {
  global instances macros
  set found [::sta::all_registers_flat {*}$args]
  if {"-clock_pins" ni $args} {
    return $found
  }
  set kept {}
  foreach pin $found {
    set inst [$pin instance]
    if {[[$inst cell] name] in $macros} continue
    set name [get_full_name $inst]
    set inside 0
    foreach copy $instances {
      if {[string first $copy/ $name] == 0} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      lappend kept $pin
    }
  }
  return $kept
}
source $::env(FLAT_SDC)
rename ::sta::all_registers {}
rename ::sta::all_registers_flat ::sta::all_registers

# The partition's banks have a typical view only. The top's SDC derates its
# own macros, and the partition's SDC is not read here, so its banks get
# the same 10% in this session.
foreach macro $macros {
  set cells [get_lib_cells -quiet */$macro]
  if {[llength $cells]} {
    set_timing_derate -early 0.90 -cell_delay $cells
    set_timing_derate -late  1.10 -cell_delay $cells
    set_timing_derate -early 1.10 -cell_check $cells
    set_timing_derate -late  1.10 -cell_check $cells
  }
}

foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled      1

# The SDC's port budgets ask for clock arrivals, after which the timer keeps
# each net's reduced model: the parasitics are read again
read_parasitics
step_done constraints

# Another check's session goes on from here with the design loaded
if {[info exists ::env(FLAT_AFTER)]} {
  source $::env(FLAT_AFTER)
}

# ============================================================================
# Annotation
# ============================================================================

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set listing [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} \
        $listing -> unannotated partial]} {
  error "flat_timing.tcl: report_parasitic_annotation gave no counts"
}

# A driver without a load, such as a clock tree's dummy load, has no wire
# to extract. Only drivers with loads count against the limit.
set section [lindex [split [string map {"Found " \x01} $listing] \x01] 1]
set loaded 0
foreach line [lrange [split $section "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq ""} continue
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1} {
    set net [$pin net]
  } elseif {[llength [get_ports -quiet $name]] == 1} {
    set net [get_nets -quiet $name]
  } else {
    error "flat_timing.tcl: unannotated driver $name is neither a pin nor a port"
  }
  if {$net ne "" && $net ne "NULL" && [llength [sta::net_load_pins $net]]} {
    incr loaded
  }
}
record unannotated $unannotated $loaded $partial

# ============================================================================
# Constraint checks
# ============================================================================

sta::redirect_string_begin
check_setup -verbose -no_clock -unconstrained_endpoints -loops -generated_clocks
set setup_check [sta::redirect_string_end]
set setup_lines [llength [regexp -all -inline -line {^\S.*$} $setup_check]]
record check_setup_lines $setup_lines
step_done checks

# ============================================================================
# Slack
# ============================================================================

set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns  [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
set setup_failing [sta::endpoint_violation_count max]
set hold_failing  [sta::endpoint_violation_count min]
record setup [format %.1f $setup_wns] [format %.1f $setup_tns] $setup_failing
record hold  [format %.1f $hold_wns]  [format %.1f $hold_tns]  $hold_failing
step_done slack

set file [open $report w]
puts $file "flat timing $top, mode $mode, corner $corner"
puts $file ""
puts $file [format "setup  WNS %9.1f ps  TNS %11.1f ps  failing endpoints %6d" $setup_wns $setup_tns $setup_failing]
puts $file [format "hold   WNS %9.1f ps  TNS %11.1f ps  failing endpoints %6d" $hold_wns $hold_tns $hold_failing]
puts $file ""
puts $file "partition copies: [llength $instances] [lsort $instances]"
puts $file "unlinked leaf cells: [llength $unlinked]"
puts $file "open partition ports: [llength $open_ports]"
puts $file ""
puts $file "== parasitic annotation"
puts $file "unannotated drivers $unannotated, of which $loaded have loads, partly annotated $partial"
puts $file "== check_setup"
puts $file $setup_check
if {[info exists ::clock_arrival::chosen]} {
  puts $file "== port budget reference pins"
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    puts $file "  $key"
  }
}
close $file

# ============================================================================
# Worst paths
# ============================================================================

report_checks -path_delay max -group_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout input_pin} -digits 1 >> $report
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout input_pin} -digits 1 >> $report

# Paths across the partition boundary and out of the completion link, for
# the budgets between the levels
if {[llength $instances]} {
  foreach {direction title} {input "into a partition" output "out of a partition"} {
    set pins [get_pins -of_objects [get_cells $instances] -filter "direction == $direction"]
    foreach delay {max min} {
      set file [open $report a]
      puts $file "== worst $delay path $title"
      close $file
      report_checks -path_delay $delay -through $pins -format full_clock_expanded \
        -fields {slew cap fanout input_pin} -digits 1 >> $report
    }
  }
}
set completion [get_ports -quiet host_cpl_*]
if {[llength $completion]} {
  foreach delay {max min} {
    set file [open $report a]
    puts $file "== worst $delay path to the completion link"
    close $file
    report_checks -path_delay $delay -to $completion -format full_clock_expanded \
      -fields {slew cap fanout input_pin} -digits 1 >> $report
  }
}

set file [open $report a]
puts $file "== unannotated drivers"
puts $file $listing
close $file

step_done paths
record complete
close $result_file
