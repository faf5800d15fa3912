# ============================================================================
# chains.tcl  Scan chains of the top's own flops
# ============================================================================

source flow/rcs_top/load.tcl
source flow/common/scan.tcl

top_read_db 4_1_global SS
top_read_sdc all
asap7_dont_use

set block [ord::get_db_block]

# ============================================================================
# Scan chains
# ============================================================================

# The top's own chains take the first SCAN_CHAINS_TOP scan ports, whose
# inputs drive nothing before stitching, and the rest pass through to the
# partitions. The shared stitcher takes every port of the bus, so the
# pass-through ports are named apart while it runs.
set chain_limit 400
set package [open rtl/rcs_pkg.sv]
if {![regexp {SCAN_CHAINS_TOP\s*=\s*(\d+)} [read $package] -> top_chains]} {
  error "chains: SCAN_CHAINS_TOP not found in rcs_pkg.sv"
}
close $package

set own {}
foreach bterm [$block getBTerms] {
  if {[scan [$bterm getName] {scan_in[%d]} index] == 1
      && [llength [[$bterm getNet] getITerms]] == 0} {
    lappend own $index
  }
}
set own [lsort -integer $own]
if {$own ne [lsearch -all [lrepeat $top_chains x] x]} {
  error "chains: open scan inputs $own differ from SCAN_CHAINS_TOP = $top_chains, so the netlist is older than rcs_pkg.sv"
}

set passing {}
foreach bterm [$block getBTerms] {
  if {[scan [$bterm getName] {scan_%[a-z][%d]} kind index] == 2 && $index >= $top_chains} {
    lappend passing $bterm [$bterm getName]
    $bterm rename "quad_[$bterm getName]"
  }
}
scan_stitch scan_in scan_out $chain_limit $top_build/scan_chains.txt
foreach {bterm name} $passing {
  $bterm rename $name
}

# The new scan inputs and outputs get their port buffers
buffer_open_ports

write_db $top_build/4_2_chains.odb
