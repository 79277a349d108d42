# ============================================================================
# fast.mk
# Synthesis and layout of the 1.25 GHz grade
# ============================================================================

FAST_DIR      := build/fast
FAST_DESIGN   := $(FAST_DIR)/src/design.json
FAST_CONFIG   := signoff/rtb_fast.toml
FAST_SETTINGS := flow/fast_settings.tcl
FAST_SDC      := $(wildcard constraints/fast/*.sdc) $(addprefix constraints/,clock_mux.sdc forwarded.sdc derates.sdc)
FAST_PINS     := $(shell awk '/^set pin_template/ { print $$3 }' $(FAST_SETTINGS))

# The grade builds the patched sources of release 1.1 through the release's
# own rules, in its own folder, with its constraints and settings.
FAST_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(FAST_DIR) SYNTH_DIR=$(FAST_DIR)/synth \
    SYNTH_NETLIST=$(FAST_DIR)/1_synth.v SYNTH_SDC=constraints/fast/func_a.sdc FLOW_VARIANT=fast \
    RTL_FILES="$(ECO_RTL)" SDC_FILES="$(FAST_SDC)" FLOW_COMMON="$(FLOW_COMMON) $(FAST_SETTINGS)" \
    PIN_TEMPLATE=$(FAST_PINS) LAYOUT_PNG=doc/layout_fast.png ROUTED_PNG=$(FAST_DIR)/layout_routed.png

$(FAST_DESIGN): $(ECO_DESIGN) scripts/fast_design.py
	@mkdir -p $(dir $@)
	python3 scripts/fast_design.py --patched $(ECO_DESIGN) --out $@

fast-src: $(FAST_DESIGN)

# Any stage or report of tools.mk for the grade: make fast-synth, fast-place,
# fast-final, fast-placed_timing and so on
fast-%: $(FAST_DESIGN) $(FAST_PINS)
	$(FAST_MAKE) $*

# ----------------------------------------------------------------------------
# Path classes
# ----------------------------------------------------------------------------

# The baseline times the routed layout of release 1.1 against the grade's
# constraints. Each stage of the grade is then classed the same way.
FAST_BASELINE := $(FAST_DIR)/reports/paths_baseline.txt
FAST_STAGES   := 3_3_detail_place 4_3_cts_repair 5_2_route 6_final

$(FAST_BASELINE): $(ECO_DIR)/6_final.odb flow/path_table.tcl $(FLOW_COMMON) $(FAST_SETTINGS) $(FAST_SDC)
	@mkdir -p $(FAST_DIR)/reports $(FAST_DIR)/logs
	$(ECO_ENV) FLOW_VARIANT=fast REPORT_MODE=func_a REPORT_STAGE=6_final REPORT_OUT=$@ \
	    $(LAYPNR) flow/path_table.tcl > $(FAST_DIR)/logs/paths_baseline.log 2>&1 \
	    || (tail -30 $(FAST_DIR)/logs/paths_baseline.log; rm -f $@; exit 1)
	@grep -h "^path table" $(FAST_DIR)/logs/paths_baseline.log

fast-path-classes: $(FAST_BASELINE) $(FAST_DESIGN) $(FAST_PINS)
	$(FAST_MAKE) $(foreach stage,$(FAST_STAGES),$(FAST_DIR)/reports/paths_$(stage).txt)
	python3 scripts/path_classes.py --paths "1.1 at 800 ps=$(FAST_BASELINE)" \
	    $(foreach stage,$(FAST_STAGES),"$(stage)=$(FAST_DIR)/reports/paths_$(stage).txt") \
	    | tee $(FAST_DIR)/reports/path_classes.txt

.PHONY: fast-src fast-path-classes

# ----------------------------------------------------------------------------
# Hand-off views of release 1.2
# ----------------------------------------------------------------------------

# GDS, abstract, netlist, timing models and constraints by mode, parasitics,
# the picture and the interface tables of the grade
handoff-fast: $(FAST_DESIGN) $(FAST_PINS) $(ECO_VIEWS)/rtb.lef
	$(FAST_MAKE) gds views final_timing $(FAST_DIR)/reports/paths_6_final.txt doc/layout_fast.png
	python3 scripts/compare_lef_pins.py --reference $(ECO_VIEWS)/rtb.lef --candidate $(FAST_DIR)/views/rtb.lef
	python3 scripts/handoff_tables.py --views $(FAST_DIR)/views --reports $(FAST_DIR)/reports \
	    --out doc/handoff_tables_1_2.rst --command "make handoff-fast"

.PHONY: handoff-fast

# The stop of the area budget must refuse a placement over a lower budget.
FAST_RUN_ENV := BUILD_DIR=$(FAST_DIR) SYNTH_DIR=$(FAST_DIR)/synth SYNTH_NETLIST=$(FAST_DIR)/1_synth.v FLOW_VARIANT=fast

utilization-stop-bad: $(FAST_DIR)/3_3_detail_place.odb
	$(FAST_RUN_ENV) $(LAYPNR) tests/utilization_stop.tcl > $(FAST_DIR)/logs/utilization_stop_bad.log 2>&1 \
	    || (tail -5 $(FAST_DIR)/logs/utilization_stop_bad.log; exit 1)
	@grep "^utilization stop: refused" $(FAST_DIR)/logs/utilization_stop_bad.log

.PHONY: utilization-stop-bad
