# ============================================================================
# mode_sdc.tcl  Constraints of one mode written from a final database
# ============================================================================

# Needs SDC_DB, SDC_SOURCE, SDC_MODE, SDC_PARASITICS (the final extraction's
# SPEF), SDC_VT, SDC_MACROS and SDC_OUT; SDC_BLOCK_LIBS gives the slow views
# of blocks inside as {SS file}.
source flow/common/asap7.tcl
source flow/common/names.tcl

read_db $::env(SDC_DB)
set block_libs {}
if {[info exists ::env(SDC_BLOCK_LIBS)]} {
  set block_libs $::env(SDC_BLOCK_LIBS)
}
asap7_read_liberty SS $::env(SDC_VT) $::env(SDC_MACROS) $block_libs
asap7_rename_instance_nets [ord::get_db_block]
read_spef $::env(SDC_PARASITICS)

# The source counts its port budgets from the register nearest the mean
# clock arrival of the routed tree, which needs the tree propagated and the
# project's sign-off helpers. The written file names that register as the
# reference pin of each port delay, so it holds without either.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(SDC_MODE)
read_sdc $::env(SDC_SOURCE)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(SDC_OUT)
puts "mode_sdc: $::env(SDC_MODE) constraints of [[ord::get_db_block] getName] in $::env(SDC_OUT)"
