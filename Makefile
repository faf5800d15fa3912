# ============================================================================
# Makefile  Build, check and sign-off targets of Smolikas-RCS
# ============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c
export TMPDIR := /tmp

SIGNOFF      := signoff
SIGNOFF_JOBS ?= 8

.PHONY: all
all: quad-place top-place

include flow/rcs_quad/rules.mk
include flow/rcs_top/rules.mk

# ============================================================================
# Function checks
# ============================================================================

.PHONY: check-rtl check-rtl-quad check-rtl-top
check-rtl: check-rtl-top check-rtl-quad

check-rtl-top:
	$(SIGNOFF) run signoff/rcs_top.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/rtl_top

check-rtl-quad:
	$(SIGNOFF) run signoff/rcs_quad.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/rtl_quad

.PHONY: model
model:
	bash formal/run_models.sh
	python3 model/test_rcs_model.py

# ============================================================================
# Early constraint checks
# ============================================================================

.PHONY: early early-quad early-top
early: early-quad early-top

early-quad: $(QUAD_BUILD)/4_1_global_place.odb
	$(SIGNOFF) run signoff/rcs_quad.toml -j $(SIGNOFF_JOBS) --early $< --out build/signoff/early_quad

early-top: $(TOP_BUILD)/1_synth.v
	$(SIGNOFF) run signoff/rcs_top.toml -j $(SIGNOFF_JOBS) --early $< --out build/signoff/early_top

# ============================================================================
# Continuous integration
# ============================================================================

.PHONY: ci check-floorplan
ci: check-rtl early check-floorplan

check-floorplan: $(QUAD_BUILD)/4_1_global_place.odb
	python3 scripts/check_floorplan.py --level rcs_quad --odb $<
