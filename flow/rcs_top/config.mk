# ============================================================================
# config.mk  Top level synthesis settings for the stock flow
# ============================================================================

# Design
export DESIGN_NAME             = rcs_top
export DESIGN_NICKNAME         = rcs_top
export PLATFORM                = asap7

REPOSITORY                    := $(abspath $(dir $(DESIGN_CONFIG))../..)

# Sources, package first. The partition's RTL is read for its ports only,
# since rcs_quad stays a black box at this level.
export SYNTH_HDL_FRONTEND      = slang
export VERILOG_FILES           = $(REPOSITORY)/rtl/rcs_pkg.sv \
                                 $(sort $(wildcard $(REPOSITORY)/rtl/rcs_top*.sv)) \
                                 $(REPOSITORY)/rtl/rcs_sram256_wrapper.sv \
                                 $(REPOSITORY)/rtl/rcs_reset_sync.sv \
                                 $(REPOSITORY)/rtl/rcs_clock_mux.sv \
                                 $(sort $(wildcard $(REPOSITORY)/rtl/rcs_quad*.sv)) \
                                 $(REPOSITORY)/rtl/rcs_bank_wrapper.sv \
                                 $(PLATFORM_DIR)/verilog/fakeram7_256x32.sv \
                                 $(PLATFORM_DIR)/verilog/fakeram7_128x64.sv
export SDC_FILE                = $(REPOSITORY)/flow/rcs_top/rcs_top.sdc
export SYNTH_BLACKBOXES        = rcs_quad fakeram7_128x64

# Slot map and reorder macros. Synthesis stops at the netlist, so the
# partition's views are read only by the later stages.
export ADDITIONAL_LEFS         = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS         = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# Slow corner mapping at the core clock
export CORNER                  = WC
export ABC_CLOCK_PERIOD_IN_PS  = 1111

# The stock full and half adders map slower than the generic gates
export ADDER_MAP_FILE          =

# Module names stay in cell names for floorplan regions and path reports
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Partition instances lose the parameters that the reader gives them
export SYNTH_CANONICALIZE_TCL  = $(REPOSITORY)/flow/rcs_top/synth_canonicalize.tcl
