# ============================================================================
# Makefile
# Build, checks and hand-off views of the retention buffer
# ============================================================================

SHELL    := /bin/bash
.SHELLFLAGS := -o pipefail -ec
THREADS  ?= 8
CONFIG   := signoff/rtb.toml
RTL      := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH    := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
MACRO_MODEL := rtl/macro/fakeregfile_128x64.sv
KIT_CELLS   := build/kitcells/kit_cells.v

.PHONY: all test ci bench mutants early check-layout model handoff own-checks signoff clean

all: place

# ----------------------------------------------------------------------------
# Simulation models of the kit cells in the RTL
# ----------------------------------------------------------------------------

$(KIT_CELLS): scripts/kit_cells.py $(RTL)
	python3 scripts/kit_cells.py $@ $(RTL)

# ----------------------------------------------------------------------------
# Bench and mutants under the sign-off command
# ----------------------------------------------------------------------------

bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench -j $(THREADS)

mutants:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/mutants -j $(THREADS)

# ----------------------------------------------------------------------------
# Synthesis, floorplan, placement, equivalence and simulation rules
# ----------------------------------------------------------------------------

include tools/tools.mk
include tools/equiv.mk
include tools/sim.mk

# ----------------------------------------------------------------------------
# Constraints and taps on the placed design
# ----------------------------------------------------------------------------

early: $(PLACED_DEF)
	signoff run $(CONFIG) --early $(PLACED_DEF) --out build/signoff/early -j $(THREADS)

check-layout: $(PLACED_DEF)
	python3 tests/check_layout_targets.py --def $(PLACED_DEF) --settings flow/settings.tcl

# ----------------------------------------------------------------------------
# Hand-off views: GDS, LEF, Liberty per mode and corner, netlist, SPEF, SDC
# ----------------------------------------------------------------------------

FINAL_DEF := build/rtb/6_final.def

handoff: final gds views final_timing picture

# ----------------------------------------------------------------------------
# Own checks of targets that the sign-off command does not measure
# ----------------------------------------------------------------------------

own-checks: handoff
	python3 scripts/check_slvt.py $(FINAL_DEF)
	CLOCK_DEF=$(FINAL_DEF) openroad -no_init -exit scripts/measure_clocks.tcl
	GATING_DEF=$(FINAL_DEF) openroad -no_init -exit scripts/check_gating.tcl
	python3 tests/check_layout_targets.py --def build/rtb/3_3_detail_place.def --settings flow/settings.tcl
	$(MAKE) xcheck-rtl xcheck-synth
	$(MAKE) scan-shift SCAN_ODB=build/rtb/6_final.odb
	$(MAKE) equiv-place EQUIV_PLACED=build/rtb/6_final.odb

# ----------------------------------------------------------------------------
# Sign-off from a clean build (outside CI)
# ----------------------------------------------------------------------------

signoff:
	rm -rf build/*
	$(MAKE) own-checks
	signoff run $(CONFIG) -j $(THREADS)

# ----------------------------------------------------------------------------
# Protocol models (outside CI)
# ----------------------------------------------------------------------------

model:
	$(MAKE) -C model/murphi model

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

CI_STEPS := mutants place equiv-place early check-layout

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "=== $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

test: ci

clean:
	rm -rf build/*
