# ============================================================================
# rcs_quad.sdc  Partition constraints by mode, in ps and fF
# ============================================================================

# The mode comes from SIGNOFF_MODE (func, bist or shift). The flow's own
# repair uses "all", which leaves bist_mode free so that functional and BIST
# paths are repaired together.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func bist shift all}} {
  error "rcs_quad.sdc: unknown mode $mode"
}

# ============================================================================
# Clock
# ============================================================================

if {$mode eq "shift"} {
  set clock_name   scan_clk
  set clock_period 10000
} else {
  set clock_name   core_clk
  set clock_period 1111
}
create_clock -name $clock_name -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks $clock_name]
set_clock_uncertainty -hold  8  [get_clocks $clock_name]

# ============================================================================
# Mode pins
# ============================================================================

# Both pins are static and change only during reset, so each mode holds them
# at its own value.
switch $mode {
  func {
    # Functional mode, scan shift and BIST off
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports bist_mode]
  }
  bist {
    # BIST owns the bank ports, scan shift off
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 1 [get_ports bist_mode]
  }
  shift {
    # Scan shift, BIST off
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 0 [get_ports bist_mode]
  }
  all {
    # Flow repair only: capture at core speed, BIST and functional paths both
    set_case_analysis 0 [get_ports scan_en]
  }
}

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The bank macro has a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_128x64]
# Their input setup and hold checks take the same 10%: 55 ps each
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram7_128x64]
set_timing_derate -late  1.10 -cell_check [get_lib_cells */fakeram7_128x64]

# ============================================================================
# Drivers and loads
# ============================================================================

# Timing views are written without the driver, which would otherwise be
# counted into every arc of the model.
if {![info exists ::sdc_for_views] || !$::sdc_for_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================

# Delays count from the mean clock arrival at the partition's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock_name]

proc set_port_budget {patterns external} {
  global outside
  set inputs  [get_ports -filter "direction == input" $patterns]
  set outputs [get_ports -filter "direction == output" $patterns]
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $external $inputs
    set_input_delay {*}$outside -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $external $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
}

# Top side, 440 ps inside the partition
set_port_budget {disp_*}                       641
set_port_budget {credit_*}                     641
set_port_budget {retire_*}                     641
set_port_budget {cpl_*}                        641
set_port_budget {cfg_*}                        641
set_port_budget {bist_*}                       641
set_port_budget {scan_en scan_in* scan_out*}   641
set_port_budget {rst_n}                        641

# Die edge, die budget plus 40 ps of top buffers and wire
set_port_budget {chan_*}                       485
set_port_budget {lane_*}                       540
