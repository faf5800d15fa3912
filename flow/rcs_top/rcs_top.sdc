# ============================================================================
# rcs_top.sdc  Top level constraints by mode, in ps and fF
# ============================================================================

# The mode comes from SIGNOFF_MODE (func, bist or shift). The flow's own
# repair uses "all", which leaves mbist_mode free so that functional and BIST
# paths are repaired together.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func bist shift all}} {
  error "rcs_top.sdc: unknown mode $mode"
}

# ============================================================================
# Clocks
# ============================================================================

# Both clocks enter on the west edge and meet in the clock mux at the clock
# root. Each mode defines only the clock that its case analysis selects.
if {$mode eq "shift"} {
  set clock_name scan_clk
  create_clock -name scan_clk -period 10000 [get_ports scan_clk]
} else {
  set clock_name core_clk
  create_clock -name core_clk -period 1111 [get_ports core_clk]
}
set_clock_uncertainty -setup 30 [get_clocks $clock_name]
set_clock_uncertainty -hold  8  [get_clocks $clock_name]

# ============================================================================
# Mode pins
# ============================================================================

# The three pins are static and change only while rst_n is low, so each mode
# holds them at its own value. scan_mode selects the clock at the mux.
switch $mode {
  func {
    # Functional mode, core_clk at the mux, scan shift and BIST off
    set_case_analysis 0 [get_ports scan_mode]
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports mbist_mode]
  }
  bist {
    # Memory BIST at core speed, core_clk at the mux
    set_case_analysis 0 [get_ports scan_mode]
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 1 [get_ports mbist_mode]
  }
  shift {
    # Scan shift, scan_clk at the mux, BIST off
    set_case_analysis 1 [get_ports scan_mode]
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 0 [get_ports mbist_mode]
  }
  all {
    # Flow repair only: core_clk at the mux, BIST and functional paths both
    set_case_analysis 0 [get_ports scan_mode]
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

# The slot map and reorder macros have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x32]
# Their input setup and hold checks take the same 10%: 55 ps each
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram7_256x32]
set_timing_derate -late  1.10 -cell_check [get_lib_cells */fakeram7_256x32]

# ============================================================================
# Drivers and loads
# ============================================================================

# Neighbouring blocks drive and load the ports, clocks included. Timing
# views are written without the driver, which would otherwise be counted
# into every arc of the model.
if {![info exists ::sdc_for_views] || !$::sdc_for_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================

# Delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock_name]

proc set_port_budget {patterns external} {
  global outside
  set inputs  [get_ports -quiet -filter "direction == input" $patterns]
  set outputs [get_ports -quiet -filter "direction == output" $patterns]
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $external $inputs
    set_input_delay {*}$outside -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $external $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
}

# Host request link, registered at the north pins
set_port_budget {host_req_valid host_req_data*} 610
set_port_budget {host_req_ready}                555

# Host completion link, registered at the north pins
set_port_budget {host_cpl_ready}                610
set_port_budget {host_cpl_valid host_cpl_data*} 555

# Channels, buffered straight through to the partitions
set_port_budget {chan_*}                        445

# Cipher lanes, buffered straight through to the partitions
set_port_budget {lane_*}                        500

# Scan ports. The partitions take 440 ps of each period on their side, and
# the route between the west pins and the farthest partition about 150 ps,
# so 300 ps are left outside. Shift at scan_clk meets this with ease.
set_port_budget {scan_in* scan_out*}            300

# Static mode pins, under case analysis in every mode
set_port_budget {scan_mode scan_en mbist_mode}  300

# BIST status, registered at the west pins and read after the march
set_port_budget {mbist_done mbist_fail*}        555

# ============================================================================
# Reset
# ============================================================================

# rst_n asserts asynchronously into the two-flop synchronizer, which sits
# next to the west pin. Assertion must reach both flops within 600 ps;
# release is sampled by the synchronizer, so there is no hold requirement.
set_max_delay 600 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
