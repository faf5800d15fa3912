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

# Clock transition at a block's clock pin for its timing views, in ps at the
# slow, typical and fast corners: the top's tree delivered at most 17.2 ps at
# SS and 10.2 ps at FF to the partitions' clock pins in run r12, read with
# the partition views in OpenSTA; TT was not read and is put between them.
# The boundary clock check holds the final top to these figures.
view_clock_slew = $(if $(filter slow,$(1)),18,$(if $(filter fast,$(1)),11,14))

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

.PHONY: model proofs
model:
	bash formal/run_models.sh
	python3 model/test_rcs_model.py

# The registered lane grant against the arbiter, with two mutants that must fail
proofs:
	sh formal/run_proofs.sh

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
ci: check-rtl early check-floorplan selftests proofs

# The own checks' self-tests that need no build
.PHONY: selftests
selftests:
	python3 scripts/check_results.py --selftest
	python3 scripts/unit_sizes.py --selftest
	python3 scripts/boundary_clock.py --view-slew "SS=$(call view_clock_slew,slow) TT=$(call view_clock_slew,typical) FF=$(call view_clock_slew,fast)" --selftest
	python3 scripts/macro_reset_sim.py --level rcs_top --rtl --selftest --out build/sim/macro_reset_rtl

check-floorplan: $(QUAD_BUILD)/4_1_global_place.odb
	python3 scripts/check_floorplan.py --level rcs_quad --odb $<

# ============================================================================
# Sign-off of both levels
# ============================================================================

# The partition is signed off first, since the top's levels check reads its
# run. Each level's run folder is signoff's default, build/signoff/NAME.
.PHONY: signoff signoff-quad signoff-top
signoff: signoff-quad signoff-top
	$(MAKE) -k own-checks

signoff-quad: quad-final quad-views
	$(SIGNOFF) run signoff/rcs_quad.toml -j $(SIGNOFF_JOBS)

signoff-top: signoff-quad top-final
	$(SIGNOFF) run signoff/rcs_top.toml -j $(SIGNOFF_JOBS)

# ============================================================================
# Hand-off views
# ============================================================================

include flow/common/handoff.mk

# ============================================================================
# Gate-level simulations
# ============================================================================

# Scan shift through every chain, the four-state reset run and the macro
# accesses across resets, on each level's final database. The top simulates
# the partition's final netlist in all four instances. With --selftest a run
# also simulates bad copies, which must fail; the top's scan selftest adds
# about 12 minutes and is left out. The macro reset run's self-test runs RTL
# mutants in Verilator, once, with the partition's run.
SIM_BUILD := build/sim
SIM_QUAD  := $(QUAD_BUILD)/6_final.odb
SIM_TOP   := $(TOP_BUILD)/6_final.odb

.PHONY: gate-sims scan-sim-quad scan-sim-top reset-sim-quad reset-sim-top macro-reset-quad macro-reset-top
gate-sims: scan-sim-quad scan-sim-top reset-sim-quad reset-sim-top macro-reset-quad macro-reset-top

scan-sim-quad: $(SIM_QUAD)
	python3 scripts/scan_shift_sim.py --level rcs_quad --odb $(SIM_QUAD) \
	  --chain-file $(QUAD_BUILD)/reports/scan_chains.txt --selftest --out $(SIM_BUILD)/scan_rcs_quad

scan-sim-top: $(SIM_TOP) $(SIM_QUAD)
	python3 scripts/scan_shift_sim.py --level rcs_top --odb $(SIM_TOP) --quad-odb $(SIM_QUAD) \
	  --chain-file $(TOP_BUILD)/scan_chains.txt --allow-nonscan 'u_reset/u_sync/*' \
	  --out $(SIM_BUILD)/scan_rcs_top

reset-sim-quad: $(SIM_QUAD)
	python3 scripts/four_state_sim.py --level rcs_quad --odb $(SIM_QUAD) --selftest \
	  --out $(SIM_BUILD)/reset_rcs_quad

reset-sim-top: $(SIM_TOP) $(SIM_QUAD)
	python3 scripts/four_state_sim.py --level rcs_top --odb $(SIM_TOP) --quad-odb $(SIM_QUAD) --selftest \
	  --out $(SIM_BUILD)/reset_rcs_top

macro-reset-quad: $(SIM_QUAD)
	python3 scripts/macro_reset_sim.py --level rcs_quad --odb $(SIM_QUAD) --selftest \
	  --out $(SIM_BUILD)/macro_reset_rcs_quad

macro-reset-top: $(SIM_TOP) $(SIM_QUAD)
	python3 scripts/macro_reset_sim.py --level rcs_top --odb $(SIM_TOP) --quad-odb $(SIM_QUAD) \
	  --out $(SIM_BUILD)/macro_reset_rcs_top

# ============================================================================
# Flat timing across both levels
# ============================================================================

# Each level's netlist and SPEF are written from its final database in one
# session, so that their names agree. The kit has one rule set, so both
# corners get the same wires.
FLAT_CORNERS := SS FF
FLAT_BUILD   := build/flat_timing

build/%/spef/netlist.v build/%/spef/SS.spef build/%/spef/FF.spef: build/%/6_final.odb flow/common/extract.tcl flow/common/names.tcl flow/common/asap7.tcl
	@mkdir -p build/$*/spef
	EXTRACT_DB=$< EXTRACT_DIR=build/$*/spef EXTRACT_CORNERS="$(FLAT_CORNERS)" \
	  openroad -exit -no_init -threads 4 flow/common/extract.tcl > build/$*/spef/extract.log 2>&1 || { tail -n 20 build/$*/spef/extract.log; exit 1; }

.PHONY: flat-timing flat-timing-selftest
flat-timing: $(QUAD_BUILD)/6_final.odb $(TOP_BUILD)/6_final.odb \
             $(QUAD_BUILD)/spef/netlist.v $(TOP_BUILD)/spef/netlist.v \
             scripts/flat_timing.py flow/common/flat_timing.tcl
	python3 scripts/flat_timing.py --level rcs_top --out $(FLAT_BUILD) --jobs 3

flat-timing-selftest: $(QUAD_BUILD)/spef/netlist.v $(TOP_BUILD)/spef/netlist.v
	python3 scripts/flat_timing.py --level rcs_top --out $(FLAT_BUILD) --jobs 3 --selftest

# ============================================================================
# Own checks on the final layouts
# ============================================================================

.PHONY: own-checks check-final-floorplan check-results boundary-clock
own-checks: check-final-floorplan check-results gate-sims flat-timing boundary-clock

# Skew between top and partition registers at the partition ports (flat, SS
# and FF) and the transition at the partitions' clock pins against the
# figures that the views were written with (SS, TT and FF)
BOUNDARY_BUILD := build/boundary_clock
boundary-clock: $(QUAD_BUILD)/spef/netlist.v $(TOP_BUILD)/spef/netlist.v $(TOP_BUILD)/6_final.odb \
                quad-views scripts/boundary_clock.py flow/common/boundary_skew.tcl \
                flow/common/clock_pin_slew.tcl flow/common/flat_timing.tcl
	python3 scripts/boundary_clock.py --view-slew "SS=$(call view_clock_slew,slow) TT=$(call view_clock_slew,typical) FF=$(call view_clock_slew,fast)" --selftest
	python3 scripts/boundary_clock.py --top-dir $(TOP_BUILD) --quad-dir $(QUAD_BUILD) --out $(BOUNDARY_BUILD) \
	  --view-slew "SS=$(call view_clock_slew,slow) TT=$(call view_clock_slew,typical) FF=$(call view_clock_slew,fast)" --jobs 3

check-final-floorplan: $(QUAD_BUILD)/6_final.odb $(TOP_BUILD)/6_final.odb
	python3 scripts/check_floorplan.py --level rcs_quad --odb $(QUAD_BUILD)/6_final.odb
	python3 scripts/check_floorplan.py --level rcs_top --odb $(TOP_BUILD)/6_final.odb --quad-odb $(QUAD_BUILD)/6_final.odb

check-results:
	python3 scripts/check_results.py --selftest
	python3 scripts/check_results.py --bench build/signoff/rcs_top \
	  --quad-report build/signoff/rcs_quad/report.json --top-report build/signoff/rcs_top/report.json

# ============================================================================
# Documents
# ============================================================================

# Unit sizes of the specification, from one run's synthesis statistics. The
# document names that run, so SIZE_RUN must be given (make doc-sizes SIZE_RUN=r13).
SIZE_QUAD_STAT ?= $(QUAD_ORFS)/reports/asap7/rcs_quad/base/synth_stat.txt
SIZE_TOP_STAT  ?= $(TOP_BUILD)/synth_stat.txt

.PHONY: doc-sizes
doc-sizes:
	python3 scripts/unit_sizes.py --selftest
	python3 scripts/unit_sizes.py --run "$(SIZE_RUN)" --quad-stat $(SIZE_QUAD_STAT) \
	  --top-stat $(SIZE_TOP_STAT) --out doc/unit_sizes.rst
