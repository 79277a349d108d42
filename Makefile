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

.PHONY: all test ci bench mutants early check-layout model handoff own-checks own-checks-bad signoff clean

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
# A variant's own make call builds its layout alone, so it never sees the
# rules of the released layouts that its settings name as files.
ifeq ($(FLOW_VARIANT),)
include tools/eco.mk
include tools/fast.mk
include tools/spare.mk
include tools/eco2.mk
include tools/rtb64.mk
endif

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
# One set of extraction rules serves every corner, so the clock checks read
# the routed parasitics of the slow corner at all three.
FINAL_SPEF := build/rtb/6_final_slow.spef

# Release 1.1 is release 1.0 with ECO 1: its views come from the ECO layout,
# and the tables of the integration notes from those views.
handoff: eco-handoff

# Release 1.0 alone, with its tables in the build folder
handoff-1.0: final gds views final_timing picture
	$(MAKE) --no-print-directory handoff-tables

# The views are no prerequisites, so that a missing view fails the tables
# rather than starting a layout run.
handoff-tables:
	python3 scripts/handoff_tables.py --views $(VIEWS_DIR) --reports $(BUILD_DIR)/reports \
	    --out $(BUILD_DIR)/handoff_tables.rst

.PHONY: handoff-1.0 handoff-tables

# ----------------------------------------------------------------------------
# Own checks of targets that the sign-off command does not measure
# ----------------------------------------------------------------------------

own-checks: handoff-1.0
	python3 scripts/check_slvt.py $(FINAL_DEF)
	CLOCK_DEF=$(FINAL_DEF) CLOCK_SPEF=$(FINAL_SPEF) openroad -no_init -exit scripts/measure_clocks.tcl
	GATING_DEF=$(FINAL_DEF) GATING_SPEF=$(FINAL_SPEF) openroad -no_init -exit scripts/check_gating.tcl
	python3 tests/check_layout_targets.py --def build/rtb/3_3_detail_place.def --settings flow/settings.tcl
	python3 tests/check_layout_targets.py --def $(FINAL_DEF) --settings flow/settings.tcl
	$(MAKE) xcheck-rtl xcheck-synth
	$(MAKE) scan-shift SCAN_ODB=build/rtb/6_final.odb
	$(MAKE) equiv-place EQUIV_PLACED=build/rtb/6_final.odb

# Every own check must refuse a bad input. Layouts are not committed, so the
# clock cases are derived from the final layout each time they run.
BAD_DEF    ?= $(FINAL_DEF)
BAD_ODB    ?= build/rtb/6_final.odb
BAD_DIR    ?= build/ownchecks/bad
BAD_STAGES ?= 2
BAD_CASES  := slvt-bad clocks-bad gating-bad check-layout-bad xcheck-bad scan-shift-bad eco-vectors-bad eco-frozen-bad \
              lef-pins-bad utilization-stop-bad spares-bad eco2-spares-bad eco2-goal-bad eco2-equiv-bad \
              rtb64-pins-bad rtb64-outline-bad rtb64-equiv-rtl-bad
BAD_LINE   := ^equiv_slots: FAIL|^rtb64_outline: FAIL|pins: 862 pins on the right edge|^eco2_goal: FAIL|^netlist exit=2|check_slvt: FAIL|^spare bad case|^clocks: FAIL [a-z]|^gating: FAIL [a-z]|checks failed|XCHECK FAIL|SCAN FAIL|^eco-vectors: FAIL|^eco_frozen: FAIL|^lef_pins: FAIL|^utilization stop: refused

# $(1) clock pin, $(2) layout copy with slow buffers before that pin
define delay_clock_pin
	@mkdir -p $(BAD_DIR)
	@test -f $(BAD_DEF) || (echo "no layout $(BAD_DEF) to derive the bad case from"; exit 1)
	@rm -f $(2)
	DELAY_DEF=$(BAD_DEF) DELAY_OUT=$(2) DELAY_PIN='$(1)' DELAY_STAGES=$(BAD_STAGES) \
	    openroad -no_init -threads 1 -exit tests/delay_clock_pin.tcl > $(2).log 2>&1 \
	    || (tail -20 $(2).log; exit 1)
	@test -f $(2)
endef

slvt-bad:
	@mkdir -p $(BAD_DIR)
	@if python3 scripts/check_slvt.py tests/cases/own_slvt_heavy.v > $(BAD_DIR)/slvt_bad.log 2>&1; then \
	    echo "check_slvt passed a netlist that is mostly SLVT"; exit 1; \
	fi
	@grep "^check_slvt: FAIL, SLVT share .* is over" $(BAD_DIR)/slvt_bad.log \
	    || (echo "check_slvt failed, but not on the SLVT share"; cat $(BAD_DIR)/slvt_bad.log; exit 1)

clocks-bad:
	$(call delay_clock_pin,u_store.gen_macro[0].u_sram.u_macro/wclk,$(BAD_DIR)/clocks_bad.def)
	@if CLOCK_DEF=$(BAD_DIR)/clocks_bad.def openroad -no_init -exit scripts/measure_clocks.tcl \
	        > $(BAD_DIR)/clocks_bad.log 2>&1; then \
	    echo "measure_clocks passed a layout with a delayed macro clock"; exit 1; \
	fi
	@grep -q "latest .* u_store.gen_macro\[0\].u_sram.u_macro/wclk" $(BAD_DIR)/clocks_bad.log \
	    || (echo "measure_clocks did not report the delayed macro clock as latest"; tail -20 $(BAD_DIR)/clocks_bad.log; exit 1)
	@grep "^clocks: FAIL [a-z_]*/[a-z]*, .* over the limit" $(BAD_DIR)/clocks_bad.log \
	    || (echo "measure_clocks failed, but on no limit"; tail -20 $(BAD_DIR)/clocks_bad.log; exit 1)

gating-bad:
	$(call delay_clock_pin,u_clock_mux.u_gate_a.u_icg/CLK,$(BAD_DIR)/gating_bad.def)
	@if GATING_DEF=$(BAD_DIR)/gating_bad.def openroad -no_init -exit scripts/check_gating.tcl \
	        > $(BAD_DIR)/gating_bad.log 2>&1; then \
	    echo "check_gating passed a layout with a delayed gate clock"; exit 1; \
	fi
	@grep "^gating: FAIL [a-z_]*/[a-z]*, u_clock_mux.u_gate_a.u_icg enable hold slack" $(BAD_DIR)/gating_bad.log \
	    || (echo "check_gating failed, but not on the enable hold of gate A"; tail -20 $(BAD_DIR)/gating_bad.log; exit 1)

# One line a case, with the first failure line of its check
own-checks-bad:
	@mkdir -p $(BAD_DIR); failed=0; \
	for case in $(BAD_CASES); do \
	    log=$(BAD_DIR)/$$case.log; \
	    if $(MAKE) --no-print-directory $$case SCAN_ODB=$(BAD_ODB) > $$log 2>&1; then \
	        printf '%-17s refused  %s\n' $$case "$$(grep -h -m 1 -E '$(BAD_LINE)' $$log)"; \
	    else \
	        failed=$$((failed + 1)); printf '%-17s not seen to fail, see %s\n' $$case $$log; \
	    fi; \
	done; \
	test $$failed -eq 0

.PHONY: own-checks-bad slvt-bad clocks-bad gating-bad

# ----------------------------------------------------------------------------
# ECO 1: frozen table, bench and own checks of the ECO layout
# ----------------------------------------------------------------------------

ECO_FROZEN := signoff/rtb_eco1_frozen.toml

# The frozen table lists the gates that the patch removes, so it is written
# from the patch summary and committed.
eco-frozen: $(ECO_DIR)/patch.tcl scripts/eco_frozen.py
	python3 scripts/eco_frozen.py --summary $(ECO_DIR)/patch.json --start $(ECO_RELEASE).def --out $(ECO_FROZEN)

eco-frozen-check: $(ECO_DIR)/patch.tcl scripts/eco_frozen.py
	python3 scripts/eco_frozen.py --summary $(ECO_DIR)/patch.json --start $(ECO_RELEASE).def --out $(ECO_FROZEN) --check

eco-bench: $(ECO_DESIGN)
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/eco1-bench -j $(THREADS)

eco-mutants: $(ECO_DESIGN)
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/eco1-mutants -j $(THREADS)

ECO_OWN := build/ownchecks/eco1

eco-own-checks: eco-handoff
	python3 scripts/check_slvt.py $(ECO_DIR)/6_final.def
	CLOCK_DEF=$(ECO_DIR)/6_final.def CLOCK_SPEF=$(ECO_DIR)/6_final_slow.spef openroad -no_init -exit scripts/measure_clocks.tcl
	GATING_DEF=$(ECO_DIR)/6_final.def GATING_SPEF=$(ECO_DIR)/6_final_slow.spef openroad -no_init -exit scripts/check_gating.tcl
	python3 tests/check_layout_targets.py --def $(ECO_DIR)/6_final.def --settings flow/settings.tcl
	$(MAKE) xcheck-rtl xcheck-synth SIM_RTL="$(ECO_RTL)" SIM_NETLIST=$(ECO_DIR)/1_synth.v SIM_ROOT=$(ECO_OWN)
	$(MAKE) scan-shift SCAN_ODB=$(ECO_DIR)/6_final.odb SIM_ROOT=$(ECO_OWN)
	$(MAKE) equiv-place EQUIV_PLACED=$(ECO_DIR)/6_final.odb EQUIV_RTL="$(ECO_RTL)" EQUIV_HINTS=$(ECO_DIR)/synth/stages \
	    EQUIV_ROOT=$$(readlink -f build)/equiv-eco1

# The ECO's own checks on inputs that they must refuse: a vector file with
# one register flag changed, and a frozen table that lacks one removed gate
eco-vectors-bad: $(ECO_DESIGN)
	@rm -rf $(BAD_DIR)/eco-vectors && mkdir -p $(BAD_DIR)/eco-vectors
	cp $(ECO_SRC)/tests/cases/*.hex $(BAD_DIR)/eco-vectors/
	sed -i '0,/^5/s/^5/1/' $(BAD_DIR)/eco-vectors/registers.hex
	@! cmp -s $(ECO_SRC)/tests/cases/registers.hex $(BAD_DIR)/eco-vectors/registers.hex
	@if $(MAKE) --no-print-directory eco-vectors ECO_CASES=$(BAD_DIR)/eco-vectors > $(BAD_DIR)/eco-vectors.log 2>&1; then \
	    echo "eco-vectors passed a changed vector file"; exit 1; fi
	@grep "^eco-vectors: FAIL" $(BAD_DIR)/eco-vectors.log

eco-frozen-bad: $(ECO_DIR)/patch.tcl scripts/eco_frozen.py
	@mkdir -p $(BAD_DIR)
	grep -q '^    "_' $(ECO_FROZEN)
	awk '/^    "_/ && !done { done = 1; next } { print }' $(ECO_FROZEN) > $(BAD_DIR)/eco_frozen_bad.toml
	@if python3 scripts/eco_frozen.py --summary $(ECO_DIR)/patch.json --start $(ECO_RELEASE).def \
	        --out $(BAD_DIR)/eco_frozen_bad.toml --check > $(BAD_DIR)/eco-frozen.log 2>&1; then \
	    echo "eco_frozen passed a table without a removed gate"; exit 1; fi
	@grep "^eco_frozen: FAIL" $(BAD_DIR)/eco-frozen.log

.PHONY: eco-frozen eco-frozen-check eco-bench eco-mutants eco-own-checks eco-vectors-bad eco-frozen-bad

# ----------------------------------------------------------------------------
# Release 1.2: own checks of the 1.25 GHz grade
# ----------------------------------------------------------------------------

FAST_OWN := build/ownchecks/fast
FAST_CHECK_ENV := CONSTRAINT_DIR=constraints/fast

fast-own-checks: handoff-fast
	python3 scripts/check_slvt.py $(FAST_DIR)/6_final.def
	$(FAST_CHECK_ENV) CLOCK_DEF=$(FAST_DIR)/6_final.def CLOCK_SPEF=$(FAST_DIR)/6_final_slow.spef \
	    openroad -no_init -exit scripts/measure_clocks.tcl
	$(FAST_CHECK_ENV) GATING_DEF=$(FAST_DIR)/6_final.def GATING_SPEF=$(FAST_DIR)/6_final_slow.spef \
	    openroad -no_init -exit scripts/check_gating.tcl
	python3 tests/check_layout_targets.py --def $(FAST_DIR)/3_3_detail_place.def --settings flow/settings.tcl
	python3 tests/check_layout_targets.py --def $(FAST_DIR)/6_final.def --settings flow/settings.tcl
	$(MAKE) xcheck-rtl xcheck-synth SIM_RTL="$(ECO_RTL)" SIM_NETLIST=$(FAST_DIR)/1_synth.v SIM_ROOT=$(FAST_OWN)
	$(MAKE) scan-shift SCAN_ODB=$(FAST_DIR)/6_final.odb SIM_ROOT=$(FAST_OWN)
	$(MAKE) equiv-place EQUIV_PLACED=$(FAST_DIR)/6_final.odb EQUIV_RTL="$(ECO_RTL)" EQUIV_HINTS=$(FAST_DIR)/synth/stages \
	    EQUIV_ROOT=$$(readlink -f build)/equiv-fast

fast-bench: $(FAST_DESIGN)
	signoff run $(FAST_CONFIG) --only lock,design,bench --out build/signoff/fast-bench -j $(THREADS)

# The grade's flow through placement, its early check and its layout targets
fast-early: $(FAST_DESIGN)
	$(MAKE) fast-detail_place
	signoff run $(FAST_CONFIG) --early $(FAST_DIR)/3_3_detail_place.def --out build/signoff/fast-early -j $(THREADS)
	python3 tests/check_layout_targets.py --def $(FAST_DIR)/3_3_detail_place.def --settings flow/settings.tcl

# A copy of the grade's abstract with its first signal pin moved by one M4
# track must be refused.
lef-pins-bad:
	@mkdir -p $(BAD_DIR)
	@test -f $(FAST_DIR)/views/rtb.lef || (echo "no abstract $(FAST_DIR)/views/rtb.lef to derive the bad case from"; exit 1)
	awk '/^  PIN / { pin = 1 } pin && !moved && $$1 == "RECT" { $$3 = sprintf("%.3f", $$3 + 0.048); \
	    $$5 = sprintf("%.3f", $$5 + 0.048); moved = 1; $$0 = "        " $$0 } { print }' \
	    $(FAST_DIR)/views/rtb.lef > $(BAD_DIR)/lef_pins_bad.lef
	@! cmp -s $(FAST_DIR)/views/rtb.lef $(BAD_DIR)/lef_pins_bad.lef
	@if python3 scripts/compare_lef_pins.py --reference $(ECO_VIEWS)/rtb.lef --candidate $(BAD_DIR)/lef_pins_bad.lef \
	        > $(BAD_DIR)/lef_pins_bad.log 2>&1; then \
	    echo "compare_lef_pins passed an abstract with a moved pin"; exit 1; fi
	@grep "^lef_pins: FAIL, signal pin" $(BAD_DIR)/lef_pins_bad.log

.PHONY: fast-own-checks fast-bench fast-early lef-pins-bad

# ----------------------------------------------------------------------------
# Release 1.3: own checks of the grade with spare cells
# ----------------------------------------------------------------------------

SPARE_OWN  := build/ownchecks/spare
SPARE_PLAN := $(SPARE_DIR)/reports/spare_plan.json
SPARE_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
                fakeregfile_128x64.lef)
SPARE_ARGS := --plan $(SPARE_PLAN) $(foreach lef,$(SPARE_LEFS),--lef $(lef))

# The reserve on the placed and on the final layout
spare-check-placed: $(FAST_DESIGN)
	$(MAKE) spare-detail_place
	python3 scripts/check_spares.py --def $(SPARE_DIR)/3_3_detail_place.def $(SPARE_ARGS)

spare-check:
	python3 scripts/check_spares.py --def $(SPARE_DIR)/6_final.def $(SPARE_ARGS)

spares-bad:
	@test -f $(SPARE_DIR)/6_final.def || (echo "no layout $(SPARE_DIR)/6_final.def to derive the bad cases from"; exit 1)
	python3 tests/spare_bad_cases.py --def $(SPARE_DIR)/6_final.def $(SPARE_ARGS) --out $(BAD_DIR)/spares

# Release 1.3 starts from the grade's synthesized netlist, so the layout
# run reads that file itself. Its checksum goes into the run record.
spare-netlist: $(FAST_DESIGN)
	$(MAKE) fast-synth
	sha256sum $(FAST_DIR)/1_synth.v

spare-own-checks: handoff-spare
	python3 scripts/check_slvt.py $(SPARE_DIR)/6_final.def
	$(FAST_CHECK_ENV) CLOCK_DEF=$(SPARE_DIR)/6_final.def CLOCK_SPEF=$(SPARE_DIR)/6_final_slow.spef \
	    openroad -no_init -exit scripts/measure_clocks.tcl
	$(FAST_CHECK_ENV) GATING_DEF=$(SPARE_DIR)/6_final.def GATING_SPEF=$(SPARE_DIR)/6_final_slow.spef \
	    openroad -no_init -exit scripts/check_gating.tcl
	python3 tests/check_layout_targets.py --def $(SPARE_DIR)/3_3_detail_place.def --settings flow/settings.tcl
	python3 tests/check_layout_targets.py --def $(SPARE_DIR)/6_final.def --settings flow/settings.tcl
	$(MAKE) spare-check
	$(MAKE) xcheck-place SCAN_ODB=$(SPARE_DIR)/6_final.odb SIM_ROOT=$(SPARE_OWN)
	$(MAKE) scan-shift SCAN_ODB=$(SPARE_DIR)/6_final.odb SIM_ROOT=$(SPARE_OWN)
	$(MAKE) equiv-place EQUIV_PLACED=$(SPARE_DIR)/6_final.odb EQUIV_RTL="$(ECO_RTL)" EQUIV_HINTS=$(FAST_DIR)/synth/stages \
	    EQUIV_ROOT=$$(readlink -f build)/equiv-spare

# The sign-off command runs the directed bench on the RTL alone, so it runs
# here on the final netlists of releases 1.2 and 1.3.
counters-netlists:
	$(MAKE) counters-netlist SCAN_ODB=$(FAST_DIR)/6_final.odb SIM_ROOT=$(FAST_OWN)
	$(MAKE) counters-netlist SCAN_ODB=$(SPARE_DIR)/6_final.odb SIM_ROOT=$(SPARE_OWN)

# Release 1.3's flow through placement, its early check, its layout targets
# and the reserve on the placed layout
spare-early: $(FAST_DESIGN)
	$(MAKE) spare-check-placed
	signoff run $(SPARE_CONFIG) --early $(SPARE_DIR)/3_3_detail_place.def --out build/signoff/spare-early -j $(THREADS)
	python3 tests/check_layout_targets.py --def $(SPARE_DIR)/3_3_detail_place.def --settings flow/settings.tcl

.PHONY: spare-check-placed spare-check spares-bad spare-netlist spare-own-checks counters-netlists spare-early

# ----------------------------------------------------------------------------
# Release 1.4: REJ change on release 1.3, own checks and hand-off
# ----------------------------------------------------------------------------

ECO2_OWN     := build/ownchecks/eco2
ECO2_SUMMARY := $(ECO2_DIR)/reports/patch.json
ECO2_SPARES  := $(SPARE_ARGS) --used $(ECO2_SUMMARY)
REJ_TESTS    := $(shell sed -n 's/.*plusargs *= *\[\(.*\)\].*/\1/p' signoff/rtb_eco2.toml | tail -1 | tr -d '",' | sed 's/+test=//g')

eco2-bench: $(ECO2_DESIGN)
	signoff run $(ECO2_CONFIG) --only lock,design,bench --out build/signoff/eco2-bench -j $(THREADS)

eco2-mutants: $(ECO2_DESIGN)
	signoff run $(ECO2_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/eco2-mutants -j $(THREADS)

# Every mutant in the ack decoder, the one module that release 1.4 changes.
# The REJ and counters benches run with the main bench under coverage and
# mutants.
eco2-decoder-mutants: $(ECO2_DESIGN)
	signoff run signoff/rtb_eco2_decoder.toml --only lock,design,bench,coverage,mutants \
	    --out build/signoff/eco2-decoder-mutants -j $(THREADS)

# The nets_rerouted goal must be the patch's count of connected nets.
eco2-goal-check: $(ECO2_DIR)/patch.tcl scripts/eco2_goal.py
	python3 scripts/eco2_goal.py --config $(ECO2_CONFIG) --summary $(ECO2_SUMMARY)

# The reserve with the patch's spare cells checked as used
eco2-spare-check:
	python3 scripts/check_spares.py --def $(ECO2_DIR)/6_final.def $(ECO2_SPARES)

eco2-paths: $(ECO2_PATH_RUNS) scripts/eco2_paths.py
	python3 scripts/eco2_paths.py --summary $(ECO2_SUMMARY) --reports $(ECO2_DIR)/reports/paths \
	    | tee $(ECO2_DIR)/reports/patch_paths.txt

eco2-own-checks: handoff-eco2
	python3 scripts/check_slvt.py $(ECO2_DIR)/6_final.def
	$(FAST_CHECK_ENV) CLOCK_DEF=$(ECO2_DIR)/6_final.def CLOCK_SPEF=$(ECO2_DIR)/6_final_slow.spef \
	    openroad -no_init -exit scripts/measure_clocks.tcl
	$(FAST_CHECK_ENV) GATING_DEF=$(ECO2_DIR)/6_final.def GATING_SPEF=$(ECO2_DIR)/6_final_slow.spef \
	    openroad -no_init -exit scripts/check_gating.tcl
	python3 tests/check_layout_targets.py --def $(ECO2_DIR)/6_final.def --settings flow/settings.tcl
	$(MAKE) eco2-goal-check eco2-spare-check eco2-paths
	$(MAKE) xcheck-place SCAN_ODB=$(ECO2_DIR)/6_final.odb SIM_ROOT=$(ECO2_OWN)
	$(MAKE) scan-shift SCAN_ODB=$(ECO2_DIR)/6_final.odb SIM_ROOT=$(ECO2_OWN)
	$(MAKE) equiv-place EQUIV_PLACED=$(ECO2_DIR)/6_final.odb EQUIV_RTL="$(ECO2_RTL)" EQUIV_HINTS=$(ECO2_DIR)/synth/stages \
	    EQUIV_ROOT=$$(readlink -f build)/equiv-eco2-final

# The directed benches on the final netlist of release 1.4
rej-netlists:
	$(MAKE) counters-netlist SCAN_ODB=$(ECO2_DIR)/6_final.odb SIM_ROOT=$(ECO2_OWN)
	$(MAKE) rej-netlist SCAN_ODB=$(ECO2_DIR)/6_final.odb SIM_ROOT=$(ECO2_OWN) REJ_TESTS="$(REJ_TESTS)"

# Bad cases of release 1.4's own checks: the reserve with a used spare
# left out of the summary or cut off, a goal one net short of the patch,
# and the unpatched netlist of release 1.3 against the patched RTL.
eco2-spares-bad:
	@test -f $(ECO2_DIR)/6_final.def || (echo "no layout $(ECO2_DIR)/6_final.def to derive the bad cases from"; exit 1)
	python3 tests/spare_bad_cases.py --def $(ECO2_DIR)/6_final.def $(ECO2_SPARES) --out $(BAD_DIR)/eco2-spares

eco2-goal-bad: $(ECO2_DIR)/patch.tcl scripts/eco2_goal.py
	@mkdir -p $(BAD_DIR)
	python3 -c "import json; s = json.load(open('$(ECO2_SUMMARY)')); s['nets_changed'].append('extra_net'); \
	    json.dump(s, open('$(BAD_DIR)/eco2_goal_bad.json', 'w'))"
	@if python3 scripts/eco2_goal.py --config $(ECO2_CONFIG) --summary $(BAD_DIR)/eco2_goal_bad.json \
	        > $(BAD_DIR)/eco2_goal_bad.log 2>&1; then \
	    echo "eco2_goal passed a goal one net short of the patch"; exit 1; fi
	@grep "^eco2_goal: FAIL" $(BAD_DIR)/eco2_goal_bad.log

# The patched netlist with its first patch point put back on its old net.
# The checker then finds no relation between the registers and gives no
# proof (exit 2), so the routing stage, which needs exit 0, does not start.
eco2-equiv-bad: $(ECO2_EQUIV_OK)
	@mkdir -p $$(readlink -f build)/equiv-eco2-bad
	python3 -c "import json, re, sys; p = json.load(open('$(ECO2_SUMMARY)'))['decoders'][0]['patch_points'][0]; \
	    text = open(sys.argv[1]).read(); \
	    pattern = r'( ' + re.escape(p['cell']) + r' \(.*?\.' + p['pin'] + r'\()' + re.escape(p['new_net']) + r'\)'; \
	    bad, count = re.subn(pattern, lambda m: m.group(1) + p['old_net'] + ')', text, count=1, flags=re.S); \
	    sys.exit(count != 1 or open(sys.argv[2], 'w').write(bad) == 0)" \
	    $$(readlink -f build)/equiv-eco2/5_5_eco2_patch.v $$(readlink -f build)/equiv-eco2-bad/patched_undone.v
	$(MAKE) equiv-netlist EQUIV_NETLIST=$$(readlink -f build)/equiv-eco2-bad/patched_undone.v EQUIV_RTL="$(ECO2_RTL)" \
	    EQUIV_HINTS=$(ECO2_DIR)/synth/stages EQUIV_ROOT=$$(readlink -f build)/equiv-eco2-bad EQUIV_EXPECT=2

# Release 1.4's flow through the patch stage and its proof, and the reserve
# on the patched layout, for CI
eco2-early: $(ECO2_DESIGN)
	$(MAKE) $(ECO2_EQUIV_OK)
	python3 scripts/check_spares.py --def $(ECO2_DIR)/5_5_eco2_patch.def $(ECO2_SPARES)

.PHONY: eco2-bench eco2-mutants eco2-decoder-mutants eco2-goal-check eco2-spare-check eco2-paths eco2-own-checks rej-netlists \
        eco2-spares-bad eco2-goal-bad eco2-equiv-bad eco2-early

# ----------------------------------------------------------------------------
# Release 1.5: the 64-slot derivative's checks and hand-off
# ----------------------------------------------------------------------------

RTB64_OWN     := build/ownchecks/rtb64
RTB64_PLAN    := $(RTB64_DIR)/reports/spare_plan.json
RTB64_SPARES  := --plan $(RTB64_PLAN) $(foreach lef,$(filter-out %/fakeregfile_128x64.lef,$(SPARE_LEFS)) \
                   $(PLATFORM_DIR)/lef/$(RTB64_MACRO).lef,--lef $(lef))
RTB64_LAYOUT  := --settings flow/settings.tcl --variant rtb64
RTB64_CLOCKS  := CLOCK_MACRO=$(RTB64_MACRO)
RTB64_SIM      = SIM_RTL="$(RTB64_RTL)" SIM_MACRO=$(RTB64_MODEL) SIM_ROOT=$(RTB64_OWN) \
                 XCHECK_BENCH=$(RTB64_SRC)/tests/rtb64_reset_xcheck_tb.sv SCAN_BENCH=$(RTB64_SRC)/tests/rtb64_scan_shift_tb.sv
RTB64_EQUIV    = EQUIV_TOP=rtb64 EQUIV_MACRO=$(RTB64_MACRO) EQUIV_RTL="$(RTB64_RTL)" EQUIV_HINTS=$(RTB64_DIR)/synth/stages
RTB64_RUNS     = $(shell sed -n '/top *= *"$(1)"/,/plusargs/s/.*plusargs *= *\[\(.*\)\].*/\1/p' $(RTB64_CONFIG) | tr -d '",' | sed 's/+test=//g')

rtb64-bench: $(RTB64_DESIGN)
	signoff run $(RTB64_CONFIG) --only lock,design,bench --out build/signoff/rtb64-bench -j $(THREADS)

rtb64-mutants: $(RTB64_DESIGN)
	signoff run $(RTB64_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/rtb64-mutants -j $(THREADS)

# The draw around the units that the slot count changes
rtb64-slots-mutants: $(RTB64_DESIGN)
	signoff run signoff/rtb64_slots.toml --only lock,design,bench,coverage,mutants \
	    --out build/signoff/rtb64-slots-mutants -j $(THREADS)

# Settings whose die is one site wider than the rule gives must be refused.
rtb64-outline-bad: $(RTB64_DESIGN)
	$(MAKE) rtb64-synth
	@mkdir -p $(BAD_DIR)/outline
	awk '/^set die_width/ { $$3 = sprintf("%.3f", $$3 + 0.054) } { print }' $(RTB64_SETTINGS) > $(BAD_DIR)/outline/settings.tcl
	@if python3 scripts/rtb64_outline.py --netlist $(RTB64_DIR)/1_synth.v --release-netlist $(BUILD_DIR)/1_synth.v \
	        $(foreach lef,$(SPARE_LEFS) $(PLATFORM_DIR)/lef/$(RTB64_MACRO).lef,--lef $(lef)) \
	        --release-final-log $(BUILD_DIR)/logs/6_final.log \
	        --reserve-logs $(SPARE_DIR)/logs/3_1_place.log $(SPARE_DIR)/logs/3_1_spare.log \
	        --settings $(BAD_DIR)/outline/settings.tcl > $(BAD_DIR)/outline/outline.log 2>&1; then \
	    echo "rtb64_outline passed settings with a wider die"; exit 1; fi
	@grep "^rtb64_outline: FAIL" $(BAD_DIR)/outline/outline.log

# At 128 slots the patched copy must equal release 1.4's RTL.
rtb64-equiv-rtl: $(RTB64_DESIGN) $(ECO2_SRC)/design.json $(KIT_CELLS) scripts/equiv_slots.py
	python3 scripts/equiv_slots.py --reference $(ECO2_SRC) --revised $(RTB64_SRC) \
	    --cells $(KIT_CELLS) --slots 128 --work $(RTB64_DIR)/equiv-rtl

# A copy with one bit of the bitmap clear inverted must fail the proof.
rtb64-equiv-rtl-bad: $(RTB64_DESIGN) $(ECO2_SRC)/design.json $(KIT_CELLS) scripts/equiv_slots.py
	rm -rf $(BAD_DIR)/equiv-rtl && mkdir -p $(BAD_DIR)/equiv-rtl
	cp -r $(RTB64_SRC)/rtl $(RTB64_SRC)/design.json $(BAD_DIR)/equiv-rtl/
	sed -i 's/row\[s\]\[r\] & ~clear_mask\[r\]\[s\];/row[s][r] \& ~(clear_mask[r][s] ^ (s == 5 \&\& r == 2));/' \
	    $(BAD_DIR)/equiv-rtl/rtl/rtb_ack_bitmap.sv
	! cmp -s $(RTB64_SRC)/rtl/rtb_ack_bitmap.sv $(BAD_DIR)/equiv-rtl/rtl/rtb_ack_bitmap.sv
	! python3 scripts/equiv_slots.py --reference $(ECO2_SRC) --revised $(BAD_DIR)/equiv-rtl \
	    --cells $(KIT_CELLS) --slots 128 --work $(BAD_DIR)/equiv-rtl/work
	grep "^equiv_slots: FAIL" $(BAD_DIR)/equiv-rtl/work/result.txt

# Every run of the three benches at seeds 1 to 4 on the RTL at 64 slots
rtb64-seeds: $(RTB64_DESIGN)
	python3 scripts/rtb64_seeds.py --design $(RTB64_DESIGN) --config $(RTB64_CONFIG) --out $(RTB64_DIR)/seeds --jobs 4

# The outline in the settings must be the one that the first synthesis gives.
rtb64-outline: $(RTB64_DESIGN)
	$(MAKE) rtb64-synth
	python3 scripts/rtb64_outline.py --netlist $(RTB64_DIR)/1_synth.v --release-netlist $(BUILD_DIR)/1_synth.v \
	    $(foreach lef,$(SPARE_LEFS) $(PLATFORM_DIR)/lef/$(RTB64_MACRO).lef,--lef $(lef)) \
	    --release-final-log $(BUILD_DIR)/logs/6_final.log \
	    --reserve-logs $(SPARE_DIR)/logs/3_1_place.log $(SPARE_DIR)/logs/3_1_spare.log --settings $(RTB64_SETTINGS)

rtb64-spare-check:
	python3 scripts/check_spares.py --def $(RTB64_DIR)/6_final.def $(RTB64_SPARES)

# The derivative's flow through placement, its early check, its layout
# targets and the reserve on the placed layout
rtb64-early: $(RTB64_DESIGN)
	$(MAKE) rtb64-detail_place
	signoff run $(RTB64_CONFIG) --early $(RTB64_DIR)/3_3_detail_place.def --out build/signoff/rtb64-early -j $(THREADS)
	python3 tests/check_layout_targets.py --def $(RTB64_DIR)/3_3_detail_place.def $(RTB64_LAYOUT)
	python3 scripts/check_spares.py --def $(RTB64_DIR)/3_3_detail_place.def $(RTB64_SPARES)

# The placed netlist against the derivative's RTL
rtb64-equiv-place: $(RTB64_DESIGN)
	$(MAKE) rtb64-detail_place
	$(MAKE) equiv-place EQUIV_PLACED=$(RTB64_DIR)/3_3_detail_place.odb $(RTB64_EQUIV) \
	    EQUIV_ROOT=$$(readlink -f build)/equiv-rtb64-placed

rtb64-own-checks: handoff-64
	python3 scripts/check_slvt.py $(RTB64_DIR)/6_final.def
	$(RTB64_CLOCKS) CLOCK_DEF=$(RTB64_DIR)/6_final.def CLOCK_SPEF=$(RTB64_DIR)/6_final_slow.spef \
	    openroad -no_init -exit scripts/measure_clocks.tcl
	$(RTB64_CLOCKS) GATING_DEF=$(RTB64_DIR)/6_final.def GATING_SPEF=$(RTB64_DIR)/6_final_slow.spef \
	    openroad -no_init -exit scripts/check_gating.tcl
	python3 tests/check_layout_targets.py --def $(RTB64_DIR)/3_3_detail_place.def $(RTB64_LAYOUT)
	python3 tests/check_layout_targets.py --def $(RTB64_DIR)/6_final.def $(RTB64_LAYOUT)
	$(MAKE) rtb64-spare-check
	$(MAKE) xcheck-rtl xcheck-synth $(RTB64_SIM) SIM_NETLIST=$(RTB64_DIR)/1_synth.v
	$(MAKE) xcheck-place scan-shift $(RTB64_SIM) SCAN_ODB=$(RTB64_DIR)/6_final.odb
	$(MAKE) equiv-place EQUIV_PLACED=$(RTB64_DIR)/6_final.odb $(RTB64_EQUIV) EQUIV_ROOT=$$(readlink -f build)/equiv-rtb64

# The directed benches at 64 slots on the derivative's final netlist
rtb64-netlists:
	$(MAKE) counters-netlist rej-netlist $(RTB64_SIM) SCAN_ODB=$(RTB64_DIR)/6_final.odb COUNTERS_PERIOD=0.941 \
	    COUNTERS_BENCH=$(RTB64_SRC)/tests/rtb64_counters_tb.sv COUNTERS_TOP=rtb64_counters_tb \
	    COUNTERS_TESTS="$(call RTB64_RUNS,rtb64_counters_tb)" \
	    REJ_BENCH=$(RTB64_SRC)/tests/rtb64_rej_tb.sv REJ_TOP=rtb64_rej_tb REJ_TESTS="$(call RTB64_RUNS,rtb64_rej_tb)"

.PHONY: rtb64-equiv-place rtb64-bench rtb64-mutants rtb64-slots-mutants rtb64-outline-bad rtb64-equiv-rtl rtb64-equiv-rtl-bad rtb64-seeds rtb64-outline rtb64-spare-check rtb64-early rtb64-own-checks rtb64-netlists

# ----------------------------------------------------------------------------
# DRC on further seeds (outside CI)
# ----------------------------------------------------------------------------

# The sign-off command checks a sample of the die's 10 um windows. Each seed
# draws another sample, in a run of its own; the windows that they checked
# together are counted from their cut files.
DRC_SEEDS    ?= 1 2 3 4 5 6 7 8
DRC_CONFIG   ?= $(ECO_CONFIG)
DRC_PARALLEL ?= 4
DRC_OUT      ?= build/signoff/drc-seeds
DIE_BOX      := 0 0 $(shell awk '/^set die_width/ { w = $$3 } /^set die_height/ { h = $$3 } END { print w, h }' flow/settings.tcl)

drc-seeds:
	@mkdir -p $(DRC_OUT)
	printf '%s\n' $(DRC_SEEDS) | xargs -P $(DRC_PARALLEL) -I SEED sh -c \
	    'signoff run $(DRC_CONFIG) --only drc --seed SEED --out $(DRC_OUT)/seed-SEED -j 3 > $(DRC_OUT)/seed-SEED.log 2>&1; \
	     tail -1 $(DRC_OUT)/seed-SEED.log'
	$(PYTHON_EXE) scripts/drc_windows.py --die $(DIE_BOX) $(addprefix $(DRC_OUT)/seed-,$(DRC_SEEDS))

.PHONY: drc-seeds release-1.0-check release-1.1-check release-1.2-check release-1.3-check release-1.4-check release-1.5-check

# ----------------------------------------------------------------------------
# Sign-off from a clean build (outside CI)
# ----------------------------------------------------------------------------

# The rebuilt layouts of releases 1.0 to 1.5 must be the released ones.
release-1.0-check: $(BUILD_DIR)/6_final.def
	sha256sum -c eco/release_1.0.sha256

release-1.1-check: $(ECO_DIR)/6_final.def
	sha256sum -c eco/release_1.1.sha256

release-1.2-check: $(FAST_DIR)/6_final.def
	sha256sum -c eco/release_1.2.sha256

release-1.3-check: $(SPARE_DIR)/6_final.def
	sha256sum -c eco/release_1.3.sha256

release-1.4-check: $(ECO2_DIR)/6_final.def
	sha256sum -c eco/release_1.4.sha256

release-1.5-check: $(RTB64_DIR)/6_final.def
	sha256sum -c eco/release_1.5.sha256

# Every layout and its views are built first, one release after another,
# and checked against the released checksums. The sign-off runs, the own
# checks, the targeted mutant draws and the bad cases then go side by side,
# a pinned number at a time at a pinned thread count, each into its own log.
SIGNOFF_JOBS    ?= 5
SIGNOFF_THREADS ?= 3
SIGNOFF_LOGS    := build/signoff/logs
SIGNOFF_STEPS   := run-rtb_eco2 run-rtb64 run-rtb run-rtb_eco1 run-rtb_fast run-rtb_spare \
                   checks-1.5 checks-1.4 checks-1.3 checks-1.2 checks-1.1 checks-1.0 \
                   eco2-decoder-mutants rtb64-slots-mutants own-checks-bad

signoff:
	rm -rf build/*
	$(MAKE) signoff-layouts
	$(MAKE) -k -j $(SIGNOFF_JOBS) $(addprefix signoff-step-,$(SIGNOFF_STEPS))

signoff-layouts:
	$(MAKE) $(KIT_CELLS)
	$(MAKE) handoff-1.0 handoff handoff-fast handoff-spare handoff-eco2 handoff-64
	$(MAKE) release-1.0-check release-1.1-check release-1.2-check release-1.3-check release-1.4-check \
	    release-1.5-check
	$(MAKE) rtb64-outline

run-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_THREADS)

checks-1.0: own-checks
checks-1.1: eco-frozen-check eco-own-checks
# Each step writes only its own release's folders, so that no two steps
# build one file at once.
checks-1.2: fast-own-checks
	$(MAKE) counters-netlist SCAN_ODB=$(FAST_DIR)/6_final.odb SIM_ROOT=$(FAST_OWN)

checks-1.3: spare-own-checks
	$(MAKE) counters-netlist SCAN_ODB=$(SPARE_DIR)/6_final.odb SIM_ROOT=$(SPARE_OWN)

checks-1.4: eco2-own-checks rej-netlists
checks-1.5: rtb64-equiv-rtl rtb64-seeds rtb64-own-checks rtb64-netlists

# One line a step when it ends, with the last line of its log; a failed step
# fails make signoff once every step has ended.
signoff-step-%:
	@mkdir -p $(SIGNOFF_LOGS)
	@start=$$(date +%s); status=0; \
	    $(MAKE) --no-print-directory -j1 $* THREADS=$(SIGNOFF_THREADS) > $(SIGNOFF_LOGS)/$*.log 2>&1 || status=$$?; \
	    echo "$*: exit $$status after $$(($$(date +%s) - start)) s, $$(tail -1 $(SIGNOFF_LOGS)/$*.log)"; \
	    exit $$status

# The bad cases of release 1.0's checks share its simulation folders.
signoff-step-own-checks-bad: signoff-step-checks-1.0

.PHONY: signoff-layouts checks-1.0 checks-1.1 checks-1.2 checks-1.3 checks-1.4 checks-1.5
.PHONY: signoff

# ----------------------------------------------------------------------------
# Protocol models (outside CI)
# ----------------------------------------------------------------------------

model:
	$(MAKE) -C model/murphi model

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The derivative's draw, early check and placed proof stand for release
# 1.0's, whose RTL and constraints it shares; release 1.3's flow through
# placement stands for release 1.2's. make signoff runs the rest.
CI_STEPS := rtb64-mutants rtb64-early rtb64-equiv-place place check-layout eco-vectors eco2-vectors spare-early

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
