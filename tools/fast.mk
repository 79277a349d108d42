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

.PHONY: fast-src
