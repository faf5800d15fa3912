# ============================================================================
# config.mk  Partition synthesis settings for the stock flow
# ============================================================================

# Design
export DESIGN_NAME             = rcs_quad
export DESIGN_NICKNAME         = rcs_quad
export PLATFORM                = asap7

REPOSITORY                    := $(abspath $(dir $(DESIGN_CONFIG))../..)

# Sources, package first
export SYNTH_HDL_FRONTEND      = slang
export VERILOG_FILES           = $(REPOSITORY)/rtl/rcs_pkg.sv \
                                 $(sort $(wildcard $(REPOSITORY)/rtl/rcs_quad*.sv)) \
                                 $(REPOSITORY)/rtl/rcs_bank_wrapper.sv \
                                 $(PLATFORM_DIR)/verilog/fakeram7_128x64.sv
export SDC_FILE                = $(REPOSITORY)/flow/rcs_quad/rcs_quad.sdc

# Bank macro
export ADDITIONAL_LEFS         = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS         = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# Slow corner mapping at the core clock
export CORNER                  = WC
export ABC_CLOCK_PERIOD_IN_PS  = 1111

# The stock full and half adders map slower than the generic gates
export ADDER_MAP_FILE          =

# Module names stay in cell names for floorplan and path reports
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
