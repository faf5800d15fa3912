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
                $(QUAD_VIEWS)/rcs_quad_fast.lib $(QUAD_VIEWS)/rcs_quad_slow.latency \
                $(QUAD_VIEWS)/rcs_quad_fast.latency
TOP_COMMON   := flow/common/asap7.tcl $(TOP_FLOW)/load.tcl $(TOP_FLOW)/rcs_top.sdc

# Own stages run in openroad from the repository root
TOP_OPENROAD_ENV = TOP_BUILD=$(TOP_BUILD) QUAD_VIEWS=$(QUAD_VIEWS) TOP_VT="$(TOP_VT)"
TOP_OPENROAD  = $(TOP_OPENROAD_ENV) openroad -exit -no_init -threads $(TOP_THREADS)
TOP_ROUTE_THREADS ?= 8

.PHONY: top-synth top-floorplan top-pdn top-place top-cts top-cts-repair top-global-route \
        top-early-clocks top-route top-eco top-final top-timing top-image top-early top-all top-clean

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

# Each stage reads the database before it and writes its own. A fourth
# argument gives the stage more threads than TOP_THREADS.
define top_stage
$(TOP_BUILD)/$(2).odb: $(3) $(TOP_FLOW)/$(1).tcl $(TOP_COMMON)
	rm -f $$@
	$(TOP_OPENROAD_ENV) openroad -exit -no_init -threads $(or $(4),$(TOP_THREADS)) $(TOP_FLOW)/$(1).tcl \
	  > $(TOP_BUILD)/$(2).log 2>&1 || { tail -30 $(TOP_BUILD)/$(2).log; exit 1; }
	@test -f $$@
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
$(eval $(call top_stage,pdn,3_pdn,$(TOP_BUILD)/2_floorplan.odb $(TOP_FLOW)/grid.tcl))
$(eval $(call top_stage,global_place,4_1_global,$(TOP_BUILD)/3_pdn.odb))
$(eval $(call top_stage,chains,4_2_chains,$(TOP_BUILD)/4_1_global.odb flow/common/scan.tcl rtl/rcs_pkg.sv))
$(eval $(call top_stage,repair,4_place,$(TOP_BUILD)/4_2_chains.odb))

# Clock tree to final database. Global route stops on any overflow.
top-cts:          $(TOP_BUILD)/5_1_cts.odb
top-early-clocks: $(TOP_BUILD)/5_1_early.odb
top-cts-repair:   $(TOP_BUILD)/5_2_cts_repair.odb
top-global-route: $(TOP_BUILD)/5_3_global_route.odb
top-route:        $(TOP_BUILD)/5_4_route.odb
top-eco:          $(TOP_BUILD)/5_6_eco_hold.odb
top-final:        $(TOP_BUILD)/6_final.gds

$(eval $(call top_stage,cts,5_1_cts,$(TOP_BUILD)/4_place.odb $(TOP_BUILD)/views.stamp,$(TOP_ROUTE_THREADS)))
$(eval $(call top_stage,early,5_1_early,$(TOP_BUILD)/5_1_cts.odb $(TOP_BUILD)/views.stamp,$(TOP_ROUTE_THREADS)))
$(eval $(call top_stage,cts_repair,5_2_cts_repair,$(TOP_BUILD)/5_1_early.odb $(TOP_FLOW)/fences.tcl,$(TOP_ROUTE_THREADS)))
$(eval $(call top_stage,global_route,5_3_global_route,$(TOP_BUILD)/5_2_cts_repair.odb $(TOP_FLOW)/fences.tcl,$(TOP_ROUTE_THREADS)))
$(eval $(call top_stage,detail_route,5_4_route,$(TOP_BUILD)/5_3_global_route.odb,$(TOP_ROUTE_THREADS)))
# The ECO stages repair slew (first) and hold (second) on extracted wires of
# the routed database, and route only the nets that they touched again
TOP_ECO_DEPS := $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/eco_route.tcl $(TOP_FLOW)/fences.tcl flow/common/extract.tcl flow/common/names.tcl
$(eval $(call top_stage,eco_slew,5_5_eco_slew,$(TOP_BUILD)/5_4_route.odb $(TOP_ECO_DEPS),$(TOP_ROUTE_THREADS)))
$(eval $(call top_stage,eco_hold,5_6_eco_hold,$(TOP_BUILD)/5_5_eco_slew.odb $(TOP_ECO_DEPS),$(TOP_ROUTE_THREADS)))
$(eval $(call top_stage,final,6_final,$(TOP_BUILD)/5_6_eco_hold.odb))

$(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.v: $(TOP_BUILD)/6_final.odb ;

# ============================================================================
# GDS
# ============================================================================

# Streamed by flow/rcs_top/stream.py, which places the partition's own layout
# and keeps one copy of each cell that both levels hold. The SRAMs have no
# layout of their own.
TOP_KIT       := $(FLOW_HOME)/platforms/asap7
TOP_KIT_LEFS  := $(TOP_KIT)/lef/asap7_tech_1x_201209.lef \
                 $(foreach tag,$(patsubst %VT,%,$(TOP_VT)),$(TOP_KIT)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
                 $(TOP_KIT)/lef/fakeram7_256x32.lef $(QUAD_VIEWS)/rcs_quad.lef
TOP_KIT_GDS   := $(foreach tag,$(patsubst %VT,%,$(TOP_VT)),$(TOP_KIT)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.def build/rcs_quad/6_final.gds flow/rcs_top/stream.py
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(TOP_KIT)/KLayout/asap7.lyt \
	  --output $(TOP_BUILD)/klayout.lyt \
	  --lef-files $(TOP_KIT_LEFS) \
	  --reference-dir $(TOP_BUILD)
	klayout -zz \
	  -rd design_name=rcs_top \
	  -rd in_def=$< \
	  -rd kit_files="$(TOP_KIT_GDS)" \
	  -rd block_files=build/rcs_quad/6_final.gds \
	  -rd allow_empty='fakeram.*' \
	  -rd tech_file=$(TOP_BUILD)/klayout.lyt \
	  -rd out_file=$@ \
	  -r flow/rcs_top/stream.py > $(TOP_BUILD)/6_final_gds.log 2>&1 || { tail -n 20 $(TOP_BUILD)/6_final_gds.log; exit 1; }

# ============================================================================
# Views for the chip
# ============================================================================

# As for the partition, one corner a session, and the parasitics from the
# slow one
TOP_VIEW_DIR := $(TOP_BUILD)/views
top_kit_corner = $(or $(if $(filter slow,$(1)),SS),$(if $(filter fast,$(1)),FF),$(if $(filter typical,$(1)),TT),$(1))

.PHONY: top-views
top-views: $(TOP_VIEW_DIR)/rcs_top.lef $(foreach corner,slow fast typical,$(TOP_VIEW_DIR)/rcs_top_$(corner).lib) \
           $(TOP_VIEW_DIR)/rcs_top.spef

$(TOP_VIEW_DIR)/rcs_top.lef: $(TOP_BUILD)/6_final.odb flow/common/views.tcl
	@mkdir -p $(TOP_VIEW_DIR)
	VIEW_DB=$< VIEW_LEF=$@ $(TOP_OPENROAD) flow/common/views.tcl > $(TOP_VIEW_DIR)/views_lef.log 2>&1

$(TOP_VIEW_DIR)/rcs_top_%.lib: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/spef/SS.spef flow/common/views.tcl flow/common/names.tcl flow/common/asap7.tcl $(TOP_FLOW)/rcs_top.sdc
	@mkdir -p $(TOP_VIEW_DIR)
	VIEW_DB=$< VIEW_PARASITICS=$(TOP_BUILD)/spef/SS.spef VIEW_SDC=$(TOP_FLOW)/rcs_top.sdc VIEW_MODE=all VIEW_CORNER=$(call top_kit_corner,$*) VIEW_LIB=$@ \
	  VIEW_CLOCK_SLEW=$(call view_clock_slew,$*) \
	  VIEW_CHECK_SEARCH=slacks VIEW_EXCEPTION_INPUTS=rst_n \
	  $(if $(filter slow,$*),VIEW_SPEF=$(TOP_VIEW_DIR)/rcs_top.spef) \
	  VIEW_VT="$(TOP_VT)" VIEW_MACROS=fakeram7_256x32 \
	  VIEW_BLOCK_LIBS="$(call top_kit_corner,$*) $(QUAD_VIEWS)/rcs_quad_$*.lib" \
	  $(TOP_OPENROAD) flow/common/views.tcl > $(TOP_VIEW_DIR)/views_$*.log 2>&1 || { tail -n 20 $(TOP_VIEW_DIR)/views_$*.log; exit 1; }

$(TOP_VIEW_DIR)/rcs_top.spef: $(TOP_VIEW_DIR)/rcs_top_slow.lib ;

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

.PHONY: top-image-routed
top-image-routed: $(TOP_BUILD)/rcs_top_routed.png

$(TOP_BUILD)/rcs_top_routed.png: $(TOP_BUILD)/6_final.odb $(TOP_FLOW)/image.tcl
	IMAGE_DB=$< IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp \
	  openroad -exit -no_init -threads $(TOP_THREADS) $(TOP_FLOW)/image.tcl > $(TOP_BUILD)/image_routed.log 2>&1

top-early: $(TOP_BUILD)/4_place.odb
	signoff run signoff/rcs_top.toml --early $(TOP_BUILD)/4_place.odb

top-clean:
	rm -rf $(TOP_BUILD)
