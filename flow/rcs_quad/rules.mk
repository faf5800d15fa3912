# ============================================================================
# rules.mk  Partition build targets, from synthesis to GDS and views
# ============================================================================

QUAD_FLOW       := flow/rcs_quad
QUAD_BUILD      := build/rcs_quad
QUAD_ORFS       := $(QUAD_BUILD)/orfs
QUAD_NETLIST    := $(QUAD_BUILD)/1_synth.v
QUAD_RTL        := rtl/rcs_pkg.sv $(sort $(wildcard rtl/rcs_quad*.sv)) rtl/rcs_bank_wrapper.sv
QUAD_COMMON     := flow/common/asap7.tcl flow/common/scan.tcl $(QUAD_FLOW)/settings.tcl $(QUAD_FLOW)/rcs_quad.sdc
QUAD_SESSION    := openroad -exit -no_init
QUAD_OPENROAD   := $(QUAD_SESSION) -threads 4
QUAD_THREADS    := 8

# Flops and clock buffers take the first flavour. The platform sets its own
# unused cells, so the list is repeated here with DFFHQx4, which has no scan
# twin, and make's command line carries it.
QUAD_VT         := LVT RVT SLVT
QUAD_DONT_USE   := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

export QUAD_VT

# ============================================================================
# Content stamps
# ============================================================================

# A stamp is rewritten only when the hashes of its inputs change, so a stage
# reruns on a changed input and not on a touched one.
define quad_stamp
	@mkdir -p $(QUAD_BUILD)/stamps
	@sha256sum $(filter-out quad-force,$^) > $@.new
	@echo "$(QUAD_VT) $(QUAD_DONT_USE)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: quad-force
quad-force:

$(QUAD_BUILD)/stamps/synth: $(QUAD_RTL) $(QUAD_FLOW)/config.mk $(QUAD_FLOW)/rcs_quad.sdc quad-force
	$(quad_stamp)

$(QUAD_BUILD)/stamps/%: $(QUAD_FLOW)/%.tcl $(QUAD_COMMON) quad-force
	$(quad_stamp)

# ============================================================================
# Synthesis
# ============================================================================

.PHONY: quad-synth
quad-synth: $(QUAD_NETLIST)

$(QUAD_NETLIST): $(QUAD_BUILD)/stamps/synth
	rm -rf $(QUAD_ORFS)
	$(MAKE) -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(CURDIR)/$(QUAD_FLOW)/config.mk \
	  WORK_HOME=$(CURDIR)/$(QUAD_ORFS) \
	  ASAP7_USE_VT="$(QUAD_VT)" \
	  DONT_USE_CELLS="$(QUAD_DONT_USE)" \
	  NUM_CORES=4 \
	  synth
	cp $(QUAD_ORFS)/results/asap7/rcs_quad/base/1_2_yosys.v $@

# ============================================================================
# Own stages, one openroad session each
# ============================================================================

# Each stage reads the database before it and writes its own. A fourth
# argument gives the stage more threads than the default four.
define quad_stage
$(QUAD_BUILD)/$(2).odb: $(3) $(QUAD_BUILD)/stamps/$(1)
	@mkdir -p $(QUAD_BUILD)/logs $(QUAD_BUILD)/reports
	rm -f $$@
	$(QUAD_SESSION) -threads $(or $(4),4) $(QUAD_FLOW)/$(1).tcl > $(QUAD_BUILD)/logs/$(2).log 2>&1 || { tail -n 20 $(QUAD_BUILD)/logs/$(2).log; exit 1; }
	@test -f $$@
endef

$(eval $(call quad_stage,floorplan,2_1_floorplan,$(QUAD_NETLIST)))
$(eval $(call quad_stage,tapcell,2_2_tapcell,$(QUAD_BUILD)/2_1_floorplan.odb))
$(eval $(call quad_stage,pdn,3_pdn,$(QUAD_BUILD)/2_2_tapcell.odb))
$(eval $(call quad_stage,global_place,4_1_global_place,$(QUAD_BUILD)/3_pdn.odb))
$(eval $(call quad_stage,resize,4_2_resize,$(QUAD_BUILD)/4_1_global_place.odb))
$(eval $(call quad_stage,detail_place,4_3_place,$(QUAD_BUILD)/4_2_resize.odb))

.PHONY: quad-floorplan quad-pdn quad-place
quad-floorplan: $(QUAD_BUILD)/2_2_tapcell.odb
quad-pdn: $(QUAD_BUILD)/3_pdn.odb
quad-place: $(QUAD_BUILD)/4_3_place.odb

# Clock tree to final database. Global route stops on any overflow.
$(eval $(call quad_stage,cts,5_1_cts,$(QUAD_BUILD)/4_3_place.odb,$(QUAD_THREADS)))
$(eval $(call quad_stage,cts_repair,5_2_cts_repair,$(QUAD_BUILD)/5_1_cts.odb,$(QUAD_THREADS)))
$(eval $(call quad_stage,global_route,5_3_global_route,$(QUAD_BUILD)/5_2_cts_repair.odb,$(QUAD_THREADS)))
$(eval $(call quad_stage,detail_route,5_4_route,$(QUAD_BUILD)/5_3_global_route.odb,$(QUAD_THREADS)))
$(eval $(call quad_stage,final,6_final,$(QUAD_BUILD)/5_4_route.odb))

$(QUAD_BUILD)/6_final.def $(QUAD_BUILD)/6_final.v: $(QUAD_BUILD)/6_final.odb ;

.PHONY: quad-cts quad-cts-repair quad-global-route quad-route quad-final
quad-cts: $(QUAD_BUILD)/5_1_cts.odb
quad-cts-repair: $(QUAD_BUILD)/5_2_cts_repair.odb
quad-global-route: $(QUAD_BUILD)/5_3_global_route.odb
quad-route: $(QUAD_BUILD)/5_4_route.odb
quad-final: $(QUAD_BUILD)/6_final.gds

# ============================================================================
# GDS
# ============================================================================

# Streamed by KLayout as the stock flow does, with the platform's layer map.
# The technology file names its LEFs relative to the DEF's folder, or the
# stream loses its vias. The bank macro has no layout of its own.
QUAD_KIT        := $(FLOW_HOME)/platforms/asap7
QUAD_VT_TAGS    := $(patsubst %VT,%,$(QUAD_VT))
QUAD_KIT_LEFS   := $(QUAD_KIT)/lef/asap7_tech_1x_201209.lef \
                   $(foreach tag,$(QUAD_VT_TAGS),$(QUAD_KIT)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
                   $(QUAD_KIT)/lef/fakeram7_128x64.lef
QUAD_KIT_GDS    := $(foreach tag,$(QUAD_VT_TAGS),$(QUAD_KIT)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

$(QUAD_BUILD)/6_final.gds: $(QUAD_BUILD)/6_final.def
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(QUAD_KIT)/KLayout/asap7.lyt \
	  --output $(QUAD_BUILD)/klayout.lyt \
	  --lef-files $(QUAD_KIT_LEFS) \
	  --reference-dir $(QUAD_BUILD)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz \
	  -rd design_name=rcs_quad \
	  -rd in_def=$< \
	  -rd in_files="$(QUAD_KIT_GDS)" \
	  -rd seal_file= \
	  -rd layer_map= \
	  -rd tech_file=$(QUAD_BUILD)/klayout.lyt \
	  -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py > $(QUAD_BUILD)/logs/6_final_gds.log 2>&1 || { tail -n 20 $(QUAD_BUILD)/logs/6_final_gds.log; exit 1; }

# ============================================================================
# Timing, views and picture
# ============================================================================

QUAD_MODES      := func bist shift
QUAD_CORNERS    := SS FF
QUAD_TIMING     := $(foreach mode,$(QUAD_MODES),$(foreach corner,$(QUAD_CORNERS),$(QUAD_BUILD)/reports/timing_$(mode)_$(corner).rpt))

.PHONY: quad-timing quad-timing-final
quad-timing: $(QUAD_TIMING)
quad-timing-final: $(subst timing_,timing_6_final_,$(QUAD_TIMING))

$(QUAD_BUILD)/reports/timing_6_final_%.rpt: $(QUAD_BUILD)/6_final.odb $(QUAD_BUILD)/spef/SS.spef $(QUAD_FLOW)/timing.tcl $(QUAD_FLOW)/rcs_quad.sdc flow/common/paths.tcl
	@mkdir -p $(QUAD_BUILD)/reports $(QUAD_BUILD)/logs
	STAGE_DB=6_final STAGE_MODE=$(word 1,$(subst _, ,$*)) STAGE_CORNER=$(word 2,$(subst _, ,$*)) \
	  $(QUAD_OPENROAD) $(QUAD_FLOW)/timing.tcl > $(QUAD_BUILD)/logs/timing_6_final_$*.log 2>&1

$(QUAD_BUILD)/reports/timing_%.rpt: $(QUAD_BUILD)/4_3_place.odb $(QUAD_FLOW)/timing.tcl $(QUAD_FLOW)/rcs_quad.sdc flow/common/paths.tcl
	@mkdir -p $(QUAD_BUILD)/reports $(QUAD_BUILD)/logs
	STAGE_MODE=$(word 1,$(subst _, ,$*)) STAGE_CORNER=$(word 2,$(subst _, ,$*)) \
	  $(QUAD_OPENROAD) $(QUAD_FLOW)/timing.tcl > $(QUAD_BUILD)/logs/timing_$*.log 2>&1

# Views of the final database for the top. Each corner's model is written in
# a session of its own: with several corners loaded, every model gets the
# slow corner's clock to output. Each reads the final extraction's SPEF, which
# is the same at every corner of the kit, and the slow session copies it.
QUAD_VIEW_CORNERS := slow fast typical
# Ports that the top connects to its own registers, whose registers the top's
# early clocks line up with its own
QUAD_BOUNDARY_PORTS := bist_* cfg_* cpl_* credit_* disp_* retire_*
quad_kit_corner    = $(or $(if $(filter slow,$(1)),SS),$(if $(filter fast,$(1)),FF),$(if $(filter typical,$(1)),TT),$(1))

.PHONY: quad-views
quad-views: $(QUAD_BUILD)/views/rcs_quad.lef $(foreach corner,$(QUAD_VIEW_CORNERS),$(QUAD_BUILD)/views/rcs_quad_$(corner).lib) \
            $(QUAD_BUILD)/views/rcs_quad.spef

$(QUAD_BUILD)/views/rcs_quad.lef: $(QUAD_BUILD)/6_final.odb flow/common/views.tcl
	@mkdir -p $(QUAD_BUILD)/views $(QUAD_BUILD)/logs
	VIEW_DB=$< VIEW_LEF=$@ $(QUAD_OPENROAD) flow/common/views.tcl > $(QUAD_BUILD)/logs/views_lef.log 2>&1

$(QUAD_BUILD)/views/rcs_quad_%.lib: $(QUAD_BUILD)/6_final.odb $(QUAD_BUILD)/spef/SS.spef flow/common/views.tcl flow/common/names.tcl flow/common/asap7.tcl $(QUAD_FLOW)/rcs_quad.sdc
	@mkdir -p $(QUAD_BUILD)/views $(QUAD_BUILD)/logs
	VIEW_DB=$< VIEW_PARASITICS=$(QUAD_BUILD)/spef/SS.spef \
	  VIEW_SDC=$(QUAD_FLOW)/rcs_quad.sdc VIEW_MODE=all VIEW_CORNER=$(call quad_kit_corner,$*) VIEW_LIB=$@ \
	  VIEW_CLOCK_SLEW=$(call view_clock_slew,$*) \
	  VIEW_CHECK_SEARCH=paths \
	  VIEW_LATENCY=$(QUAD_BUILD)/views/rcs_quad_$*.latency \
	  VIEW_BOUNDARY_PORTS="$(QUAD_BOUNDARY_PORTS)" \
	  $(if $(filter slow,$*),VIEW_SPEF=$(QUAD_BUILD)/views/rcs_quad.spef) \
	  VIEW_VT="$(QUAD_VT)" VIEW_MACROS=fakeram7_128x64 \
	  $(QUAD_OPENROAD) flow/common/views.tcl > $(QUAD_BUILD)/logs/views_$*.log 2>&1 || { tail -n 20 $(QUAD_BUILD)/logs/views_$*.log; exit 1; }

$(QUAD_BUILD)/views/rcs_quad_%.latency: $(QUAD_BUILD)/views/rcs_quad_%.lib ;
$(QUAD_BUILD)/views/rcs_quad.spef: $(QUAD_BUILD)/views/rcs_quad_slow.lib ;

.PHONY: quad-image quad-image-routed
quad-image: $(QUAD_BUILD)/rcs_quad_placed.png
quad-image-routed: $(QUAD_BUILD)/rcs_quad_routed.png

$(QUAD_BUILD)/rcs_quad_placed.png: $(QUAD_BUILD)/4_3_place.odb flow/common/image.tcl
	@mkdir -p $(QUAD_BUILD)/logs
	IMAGE_DB=$< IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp \
	  $(QUAD_OPENROAD) flow/common/image.tcl > $(QUAD_BUILD)/logs/image.log 2>&1
	@test -f $@

$(QUAD_BUILD)/rcs_quad_routed.png: $(QUAD_BUILD)/6_final.odb flow/common/image.tcl
	@mkdir -p $(QUAD_BUILD)/logs
	IMAGE_DB=$< IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp \
	  $(QUAD_OPENROAD) flow/common/image.tcl > $(QUAD_BUILD)/logs/image_routed.log 2>&1
	@test -f $@
