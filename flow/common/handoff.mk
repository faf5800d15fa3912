# ============================================================================
# handoff.mk  Hand-off views, pin lists and their generated documents
# ============================================================================

# The views come from the final databases of HANDOFF_BUILD. Another folder
# that holds a finished build (HANDOFF_BUILD=folder) is handed off as it
# stands, with nothing rebuilt; the results still go to HANDOFF.
HANDOFF_BUILD    ?= build
HANDOFF          ?= build/handoff
HANDOFF_WORK     ?= build/handoff_work
HANDOFF_MODES    := func bist shift
HANDOFF_CORNERS  := SS TT FF
HANDOFF_VT       := LVT RVT SLVT
HANDOFF_SRAM      = $(if $(filter rcs_quad,$(1)),fakeram7_128x64,fakeram7_256x32)
HANDOFF_CHAINS    = $(HANDOFF_BUILD)/$(1)/$(if $(filter rcs_quad,$(1)),reports/)scan_chains.txt
HANDOFF_OPENROAD := openroad -exit -no_init -threads 4

ifeq ($(HANDOFF_BUILD),build)
HANDOFF_INPUTS := quad-final quad-views top-final top-views \
                  build/rcs_quad/spef/netlist.v build/rcs_top/spef/netlist.v
endif

# ============================================================================
# Views
# ============================================================================

# Layout, abstract, timing models at SS, TT and FF, the netlist written with
# the SPEF (so that their names agree), constraints of each mode, the pin
# list and the scan chain order of each level, then the checks and a
# manifest of checksums. The top's abstract gets its reserved M7 bands cut
# out of the obstruction that the abstract writer puts over all of M7.
.PHONY: handoff
handoff: $(HANDOFF_INPUTS)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/logs
	for level in rcs_quad rcs_top; do \
	  mkdir -p $(HANDOFF)/$$level; \
	  cp $(HANDOFF_BUILD)/$$level/6_final.gds       $(HANDOFF)/$$level/$$level.gds; \
	  cp $(HANDOFF_BUILD)/$$level/spef/netlist.v    $(HANDOFF)/$$level/$$level.v; \
	  cp $(HANDOFF_BUILD)/$$level/views/$$level.spef \
	     $(HANDOFF_BUILD)/$$level/views/$${level}_slow.lib $(HANDOFF_BUILD)/$$level/views/$${level}_typical.lib \
	     $(HANDOFF_BUILD)/$$level/views/$${level}_fast.lib $(HANDOFF)/$$level/; \
	done
	cp $(HANDOFF_BUILD)/rcs_quad/views/rcs_quad.lef $(HANDOFF_BUILD)/rcs_quad/views/rcs_quad_*.latency $(HANDOFF)/rcs_quad/
	$(foreach level,rcs_quad rcs_top,cp $(call HANDOFF_CHAINS,$(level)) $(HANDOFF)/$(level)/$(level)_scan_chains.txt;)
	$(PYTHON_EXE) scripts/open_reserved_tracks.py --selftest --work $(HANDOFF)/selftest | tee $(HANDOFF)/logs/reserved_tracks.txt
	$(PYTHON_EXE) scripts/open_reserved_tracks.py --lef $(HANDOFF_BUILD)/rcs_top/views/rcs_top.lef \
	  --def $(HANDOFF_BUILD)/rcs_top/6_final.def --gds $(HANDOFF)/rcs_top/rcs_top.gds \
	  --out $(HANDOFF)/rcs_top/rcs_top.lef | tee -a $(HANDOFF)/logs/reserved_tracks.txt
	$(foreach level,rcs_quad rcs_top,$(foreach mode,$(HANDOFF_MODES), \
	  SDC_DB=$(HANDOFF_BUILD)/$(level)/6_final.odb SDC_SOURCE=flow/$(level)/$(level).sdc SDC_MODE=$(mode) \
	  SDC_PARASITICS=$(HANDOFF_BUILD)/$(level)/spef/SS.spef SDC_VT="$(HANDOFF_VT)" SDC_MACROS=$(call HANDOFF_SRAM,$(level)) \
	  $(if $(filter rcs_top,$(level)),SDC_BLOCK_LIBS="SS $(HANDOFF_BUILD)/rcs_quad/views/rcs_quad_slow.lib") \
	  SDC_OUT=$(HANDOFF)/$(level)/$(level)_$(mode).sdc \
	  $(HANDOFF_OPENROAD) flow/common/mode_sdc.tcl > $(HANDOFF)/logs/$(level)_$(mode)_sdc.log 2>&1 \
	  || { tail -n 20 $(HANDOFF)/logs/$(level)_$(mode)_sdc.log; exit 1; };))
	$(foreach level,rcs_quad rcs_top, \
	  PIN_DB=$(HANDOFF_BUILD)/$(level)/6_final.odb PIN_CSV=$(HANDOFF)/$(level)/$(level)_pins.csv \
	  $(HANDOFF_OPENROAD) flow/common/pin_list.tcl > $(HANDOFF)/logs/$(level)_pins.log 2>&1 \
	  || { tail -n 20 $(HANDOFF)/logs/$(level)_pins.log; exit 1; };)
	$(PYTHON_EXE) scripts/check_gds_assembly.py --selftest --quad-gds $(HANDOFF)/rcs_quad/rcs_quad.gds \
	  --work $(HANDOFF)/selftest | tee $(HANDOFF)/logs/gds_assembly.txt
	rm -rf $(HANDOFF)/selftest
	$(PYTHON_EXE) scripts/check_gds_assembly.py --top-gds $(HANDOFF)/rcs_top/rcs_top.gds \
	  --quad-gds $(HANDOFF)/rcs_quad/rcs_quad.gds | tee -a $(HANDOFF)/logs/gds_assembly.txt
	cd $(HANDOFF) && sha256sum rcs_quad/* rcs_top/* > MANIFEST.sha256

# ============================================================================
# Generated parts of the integration notes
# ============================================================================

# Pin tables, marked layout pictures, clock figures and layout figures for
# doc/integration.rst, from the same databases. HANDOFF_RUN names their run.
HANDOFF_DOC := doc/integration

ifeq ($(HANDOFF_BUILD),build)
HANDOFF_DOC_INPUTS := quad-final quad-views top-final build/rcs_top/spef/SS.spef
endif

.PHONY: handoff-doc
handoff-doc: $(HANDOFF_DOC_INPUTS)
	@test -n "$(HANDOFF_RUN)" || { echo "handoff-doc: name the run of the databases, HANDOFF_RUN=rNN"; exit 1; }
	rm -rf $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_WORK) $(HANDOFF_DOC)
	$(foreach level,rcs_quad rcs_top, \
	  PIN_DB=$(HANDOFF_BUILD)/$(level)/6_final.odb PIN_CSV=$(HANDOFF_WORK)/$(level)_pins.csv PIN_RUN=$(HANDOFF_RUN) \
	  PIN_SUMMARY=$(HANDOFF_DOC)/$(level)_pin_summary.rst PIN_TABLE=$(HANDOFF_DOC)/$(level)_pins.rst \
	  $(HANDOFF_OPENROAD) flow/common/pin_list.tcl > $(HANDOFF_WORK)/$(level)_pins.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/$(level)_pins.log; exit 1; };)
	$(foreach level,rcs_quad rcs_top, \
	  IMAGE_DB=$(HANDOFF_BUILD)/$(level)/6_final.odb IMAGE_PNG=doc/$(level)_test_layout.png \
	  IMAGE_CHAINS=$(call HANDOFF_CHAINS,$(level)) QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp \
	  $(HANDOFF_OPENROAD) flow/common/test_image.tcl > $(HANDOFF_WORK)/$(level)_image.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/$(level)_image.log; exit 1; }; \
	  test -f doc/$(level)_test_layout.png;)
	$(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS), \
	  CLOCK_DB=$(HANDOFF_BUILD)/rcs_top/6_final.odb CLOCK_SPEF=$(HANDOFF_BUILD)/rcs_top/spef/SS.spef \
	  CLOCK_QUAD_VIEWS=$(HANDOFF_BUILD)/rcs_quad/views CLOCK_VT="$(HANDOFF_VT)" CLOCK_MODE=$(mode) \
	  CLOCK_CORNER=$(corner) CLOCK_ROWS=$(HANDOFF_WORK)/clock_$(mode)_$(corner).rows \
	  $(HANDOFF_OPENROAD) flow/rcs_top/clock_figures.tcl > $(HANDOFF_WORK)/clock_$(mode)_$(corner).log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/clock_$(mode)_$(corner).log; exit 1; };))
	CLOCK_TABLE=$(HANDOFF_DOC)/clock_figures.rst CLOCK_RUN=$(HANDOFF_RUN) \
	  CLOCK_ROWS="$(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/clock_$(mode)_$(corner).rows))" \
	  $(HANDOFF_OPENROAD) flow/rcs_top/clock_figures.tcl > $(HANDOFF_WORK)/clock_table.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/clock_table.log; exit 1; }
	LAYOUT_DB=$(HANDOFF_BUILD)/rcs_top/6_final.odb LAYOUT_DEF=$(HANDOFF_BUILD)/rcs_top/6_final.def \
	  LAYOUT_SPEF=$(HANDOFF_BUILD)/rcs_top/spef/SS.spef LAYOUT_QUAD_VIEWS=$(HANDOFF_BUILD)/rcs_quad/views \
	  LAYOUT_VT="$(HANDOFF_VT)" LAYOUT_RUN=$(HANDOFF_RUN) LAYOUT_TABLE=$(HANDOFF_DOC)/layout_figures.rst \
	  $(HANDOFF_OPENROAD) flow/rcs_top/layout_figures.tcl > $(HANDOFF_WORK)/layout_figures.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/layout_figures.log; exit 1; }
