# ============================================================================
# rules.mk  Top level flow targets
# ============================================================================

TOP_BUILD    := build/rcs_top
TOP_FLOW     := flow/rcs_top
TOP_THREADS  ?= 4
QUAD_VIEWS   ?= build/rcs_quad/views

# Kit settings shared with the partition. The platform overwrites
# DONT_USE_CELLS, so the full list goes on make's command line.
TOP_VT       := LVT RVT SLVT
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_RTL      := rtl/rcs_pkg.sv $(wildcard rtl/rcs_top*.sv) \
                rtl/rcs_sram256_wrapper.sv rtl/rcs_reset_sync.sv \
                rtl/rcs_clock_mux.sv rtl/rcs_quad.sv
TOP_VIEWS    := $(QUAD_VIEWS)/rcs_quad.lef $(QUAD_VIEWS)/rcs_quad_slow.lib \
                $(QUAD_VIEWS)/rcs_quad_fast.lib
TOP_COMMON   := flow/common/asap7.tcl $(TOP_FLOW)/load.tcl $(TOP_FLOW)/rcs_top.sdc

# Own stages run in openroad from the repository root
TOP_OPENROAD  = TOP_BUILD=$(TOP_BUILD) QUAD_VIEWS=$(QUAD_VIEWS) TOP_VT="$(TOP_VT)" \
                openroad -exit -no_init -threads $(TOP_THREADS)

.PHONY: top-synth top-floorplan top-pdn top-place top-timing top-image top-early top-all top-clean

top-all: top-timing top-image

# ============================================================================
# Synthesis in the stock flow
# ============================================================================

top-synth: $(TOP_BUILD)/1_synth.v

$(TOP_BUILD)/1_synth.v: $(TOP_RTL) $(TOP_FLOW)/config.mk $(TOP_FLOW)/synth_canonicalize.tcl $(TOP_FLOW)/rcs_top.sdc
	mkdir -p $(TOP_BUILD)
	SIGNOFF_MODE=all $(MAKE) -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(CURDIR)/$(TOP_FLOW)/config.mk \
	  WORK_HOME=$(CURDIR)/$(TOP_BUILD)/orfs \
	  NUM_CORES=$(TOP_THREADS) \
	  ASAP7_USE_VT="$(TOP_VT)" \
	  DONT_USE_CELLS="$(TOP_DONT_USE)" \
	  SYNTH_ARGS=-noabc \
	  clean_synth $(CURDIR)/$(TOP_BUILD)/orfs/results/asap7/rcs_top/base/1_2_yosys.v
	cp $(TOP_BUILD)/orfs/results/asap7/rcs_top/base/1_2_yosys.v $@
	cp $(TOP_BUILD)/orfs/reports/asap7/rcs_top/base/synth_stat.txt $(TOP_BUILD)/synth_stat.txt

# ============================================================================
# Own stages
# ============================================================================

top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-pdn:       $(TOP_BUILD)/3_pdn.odb
top-place:     $(TOP_BUILD)/4_place.odb

# Each stage reads the database before it and writes its own
define top_stage
$(TOP_BUILD)/$(2).odb: $(3) $(TOP_FLOW)/$(1).tcl $(TOP_COMMON)
	$(TOP_OPENROAD) $(TOP_FLOW)/$(1).tcl > $(TOP_BUILD)/$(2).log 2>&1 || { tail -30 $(TOP_BUILD)/$(2).log; exit 1; }
endef

# The partition's views may come from another folder or be rebuilt, so the
# floorplan follows a stamp of their content, rewritten only when it changes
.PHONY: top-force
top-force:

$(TOP_BUILD)/views.stamp: $(TOP_VIEWS) top-force
	@mkdir -p $(TOP_BUILD)
	@sha256sum $(TOP_VIEWS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(eval $(call top_stage,floorplan,2_floorplan,$(TOP_BUILD)/1_synth.v $(TOP_BUILD)/views.stamp flow/common/scan.tcl))
$(eval $(call top_stage,pdn,3_pdn,$(TOP_BUILD)/2_floorplan.odb))
$(eval $(call top_stage,global_place,4_1_global,$(TOP_BUILD)/3_pdn.odb))
$(eval $(call top_stage,chains,4_2_chains,$(TOP_BUILD)/4_1_global.odb flow/common/scan.tcl rtl/rcs_pkg.sv))
$(eval $(call top_stage,repair,4_place,$(TOP_BUILD)/4_2_chains.odb))

# ============================================================================
# Reports
# ============================================================================

top-timing: $(TOP_BUILD)/summary.txt

$(TOP_BUILD)/summary.txt: $(TOP_BUILD)/4_place.odb $(TOP_FLOW)/timing.tcl $(TOP_COMMON)
	rm -f $(TOP_BUILD)/timing_func_* $(TOP_BUILD)/timing_bist_* $(TOP_BUILD)/timing_shift_*
	for mode in func bist shift; do \
	  for corner in SS FF; do \
	    SIGNOFF_MODE=$$mode TOP_CORNER=$$corner $(TOP_OPENROAD) $(TOP_FLOW)/timing.tcl \
	      > $(TOP_BUILD)/timing_$${mode}_$$corner.log 2>&1 || exit 1; \
	  done; \
	done
	{ echo "== synthesis (yosys stat, partitions as black boxes)"; \
	  sed -n '/=== design hierarchy ===/,$$p' $(TOP_BUILD)/synth_stat.txt | grep -E 'cells$$|DFF|fakeram|Chip area|sequential'; \
	  cat $(TOP_BUILD)/4_place.lines; \
	  for mode in func bist shift; do cat $(TOP_BUILD)/timing_$${mode}_SS.lines $(TOP_BUILD)/timing_$${mode}_FF.lines; done; \
	} > $@

top-image: $(TOP_BUILD)/rcs_top.png

$(TOP_BUILD)/rcs_top.png: $(TOP_BUILD)/4_place.odb $(TOP_FLOW)/image.tcl
	IMAGE_DB=$< IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -threads $(TOP_THREADS) $(TOP_FLOW)/image.tcl > $(TOP_BUILD)/image.log 2>&1

top-early: $(TOP_BUILD)/4_place.odb
	signoff run signoff/rcs_top.toml --early $(TOP_BUILD)/4_place.odb

top-clean:
	rm -rf $(TOP_BUILD)
