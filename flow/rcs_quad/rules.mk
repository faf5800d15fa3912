# ============================================================================
# rules.mk  Partition build targets, from synthesis to placed views
# ============================================================================

QUAD_FLOW       := flow/rcs_quad
QUAD_BUILD      := build/rcs_quad
QUAD_ORFS       := $(QUAD_BUILD)/orfs
QUAD_NETLIST    := $(QUAD_BUILD)/1_synth.v
QUAD_RTL        := rtl/rcs_pkg.sv $(sort $(wildcard rtl/rcs_quad*.sv)) rtl/rcs_bank_wrapper.sv
QUAD_COMMON     := flow/common/asap7.tcl flow/common/scan.tcl $(QUAD_FLOW)/settings.tcl $(QUAD_FLOW)/rcs_quad.sdc
QUAD_OPENROAD   := openroad -exit -no_init -threads 4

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

# Each stage reads the database before it and writes its own
define quad_stage
$(QUAD_BUILD)/$(2).odb: $(3) $(QUAD_BUILD)/stamps/$(1)
	@mkdir -p $(QUAD_BUILD)/logs $(QUAD_BUILD)/reports
	rm -f $$@
	$(QUAD_OPENROAD) $(QUAD_FLOW)/$(1).tcl > $(QUAD_BUILD)/logs/$(2).log 2>&1 || { tail -n 20 $(QUAD_BUILD)/logs/$(2).log; exit 1; }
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

# ============================================================================
# Timing, views and picture
# ============================================================================

QUAD_MODES      := func bist shift
QUAD_CORNERS    := SS FF
QUAD_TIMING     := $(foreach mode,$(QUAD_MODES),$(foreach corner,$(QUAD_CORNERS),$(QUAD_BUILD)/reports/timing_$(mode)_$(corner).rpt))

.PHONY: quad-timing
quad-timing: $(QUAD_TIMING)

$(QUAD_BUILD)/reports/timing_%.rpt: $(QUAD_BUILD)/4_3_place.odb $(QUAD_FLOW)/timing.tcl $(QUAD_FLOW)/rcs_quad.sdc flow/common/paths.tcl
	@mkdir -p $(QUAD_BUILD)/reports $(QUAD_BUILD)/logs
	STAGE_MODE=$(word 1,$(subst _, ,$*)) STAGE_CORNER=$(word 2,$(subst _, ,$*)) \
	  $(QUAD_OPENROAD) $(QUAD_FLOW)/timing.tcl > $(QUAD_BUILD)/logs/timing_$*.log 2>&1

# The abstract follows the floorplan, the timing models the placement
.PHONY: quad-views
quad-views: $(QUAD_BUILD)/views/rcs_quad.lef $(foreach corner,$(QUAD_CORNERS),$(QUAD_BUILD)/views/rcs_quad_$(corner).lib)

$(QUAD_BUILD)/views/rcs_quad.lef: $(QUAD_BUILD)/3_pdn.odb flow/common/views.tcl
	@mkdir -p $(QUAD_BUILD)/views $(QUAD_BUILD)/logs
	VIEW_DB=$< VIEW_LEF=$@ $(QUAD_OPENROAD) flow/common/views.tcl > $(QUAD_BUILD)/logs/views_lef.log 2>&1

$(QUAD_BUILD)/views/rcs_quad_%.lib: $(QUAD_BUILD)/4_3_place.odb flow/common/views.tcl $(QUAD_FLOW)/rcs_quad.sdc
	@mkdir -p $(QUAD_BUILD)/views $(QUAD_BUILD)/logs
	VIEW_DB=$< VIEW_SDC=$(QUAD_FLOW)/rcs_quad.sdc VIEW_MODE=all VIEW_CORNER=$* VIEW_LIB=$@ \
	  VIEW_VT="$(QUAD_VT)" VIEW_MACROS=fakeram7_128x64 \
	  $(QUAD_OPENROAD) flow/common/views.tcl > $(QUAD_BUILD)/logs/views_$*.log 2>&1

.PHONY: quad-image
quad-image: $(QUAD_BUILD)/rcs_quad_placed.png

$(QUAD_BUILD)/rcs_quad_placed.png: $(QUAD_BUILD)/4_3_place.odb flow/common/image.tcl
	@mkdir -p $(QUAD_BUILD)/logs
	IMAGE_DB=$< IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp \
	  $(QUAD_OPENROAD) flow/common/image.tcl > $(QUAD_BUILD)/logs/image.log 2>&1
	@test -f $@
