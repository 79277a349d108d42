# ============================================================================
# rtb64.mk
# Release 1.5: sources, synthesis and layout of the 64-slot derivative
# ============================================================================

RTB64_DIR      := build/rtb64
RTB64_SRC      := $(RTB64_DIR)/src
RTB64_PATCH    := eco/rtb64.patch
RTB64_DESIGN   := $(RTB64_DIR)/design.json
RTB64_CONFIG   := signoff/rtb64.toml
RTB64_SETTINGS := flow/rtb64_settings.tcl
RTB64_RTL       = $(shell python3 -c "import json; print(*json.load(open('$(RTB64_DESIGN)'))['files'])")
RTB64_MACRO    := fakeregfile_64x64
RTB64_MODEL     = $(RTB64_SRC)/rtl/macro/$(RTB64_MACRO).sv
RTB64_VIEWS    := $(RTB64_DIR)/views
RTB64_PNG      := doc/layout_rtb64.png

# ----------------------------------------------------------------------------
# Sources: release 1.4's patched copy with the derivative's patch
# ----------------------------------------------------------------------------

# The patched copy holds the change at 128 slots, where it must equal
# release 1.4; the derivative's top and benches are derived from it.
$(RTB64_SRC)/design.json: $(RTB64_PATCH) $(ECO2_SRC)/design.json tests/rtb_counters_tb.sv tests/rtb_rej_tb.sv
	rm -rf $(RTB64_SRC)
	mkdir -p $(RTB64_DIR)
	cp -r $(ECO2_SRC) $(RTB64_SRC)
	cp tests/rtb_counters_tb.sv tests/rtb_rej_tb.sv $(RTB64_SRC)/tests/
	patch -s -d $(RTB64_SRC) -p1 < $(RTB64_PATCH)

$(RTB64_DESIGN): $(RTB64_SRC)/design.json scripts/rtb64_sources.py tests/reset_xcheck_tb.sv tests/scan_shift_tb.sv
	python3 scripts/rtb64_sources.py --patched $(RTB64_SRC) --out $@ \
	    --check-bench tests/reset_xcheck_tb.sv --check-bench tests/scan_shift_tb.sv

rtb64-src: $(RTB64_DESIGN)

# ----------------------------------------------------------------------------
# Synthesis and layout
# ----------------------------------------------------------------------------

# Release 1.1's synthesis writes the operator choices that the derivative
# follows where its operators are the same.
RTB64_LIKE := $(ECO_DIR)/synth/choices.txt

$(RTB64_LIKE): tools/synth.tcl
	$(MAKE) --no-print-directory eco-synth
	@test -f $@

# The derivative builds through the release's own rules, in its own folder,
# with its own top, macro and settings and release 1.1's constraints.
RTB64_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(RTB64_DIR) SYNTH_DIR=$(RTB64_DIR)/synth \
    SYNTH_NETLIST=$(RTB64_DIR)/1_synth.v SYNTH_SDC=constraints/func_a.sdc FLOW_VARIANT=rtb64 \
    SYNTH_TOP=rtb64 SYNTH_MACRO=$(RTB64_MACRO) SYNTH_LIKE=$(RTB64_LIKE) \
    DESIGN_NAME=rtb64 MACRO_NAME=$(RTB64_MACRO) \
    RTL_FILES="$(RTB64_RTL)" \
    FLOW_COMMON="$(FLOW_COMMON) $(RTB64_SETTINGS) $(SPARE_SETTINGS) $(FAST_SETTINGS)" \
    STITCH_FROM=3_1_spare LAYOUT_PNG=$(RTB64_DIR)/layout_plain.png ROUTED_PNG=$(RTB64_DIR)/layout_routed.png

# Any stage or report of tools.mk for the derivative: make rtb64-synth,
# rtb64-place, rtb64-final, rtb64-placed_timing and so on
rtb64-%: $(RTB64_DESIGN) $(RTB64_LIKE)
	$(RTB64_MAKE) $*

# The floorplan must refuse a pin pitch that leaves fewer places than pins.
rtb64-pins-bad: $(RTB64_DESIGN) $(RTB64_LIKE)
	$(RTB64_MAKE) synth
	@mkdir -p $(BAD_DIR)/pins
	@if BUILD_DIR=$(BAD_DIR)/pins SYNTH_NETLIST=$(RTB64_DIR)/1_synth.v FLOW_VARIANT=../tests/cases/pins_bad \
	        $(LAYPNR) flow/floorplan.tcl > $(BAD_DIR)/pins/floorplan.log 2>&1; then \
	    echo "the floorplan placed 862 east pins at a pitch that leaves 738 places"; exit 1; fi
	@grep "pins: 862 pins on the right edge, but only" $(BAD_DIR)/pins/floorplan.log

.PHONY: rtb64-src rtb64-pins-bad

# ----------------------------------------------------------------------------
# Picture and hand-off views of release 1.5
# ----------------------------------------------------------------------------

$(RTB64_PNG): $(RTB64_DIR)/6_final.def flow/picture.py
	@rm -f $@
	$(PYTHON_EXE) flow/picture.py --def $(RTB64_DIR)/6_final.def \
	    $(foreach lef,$(filter-out %/fakeregfile_128x64.lef,$(GDS_LEFS)) $(PLATFORM_DIR)/lef/$(RTB64_MACRO).lef,--lef $(lef)) \
	    --out $@ --mark spare_ --mark-name "spare cells" > $(RTB64_DIR)/logs/picture.log 2>&1 \
	    || (tail -20 $(RTB64_DIR)/logs/picture.log; rm -f $@; exit 1)

# GDS, abstract, netlist, timing models and constraints by mode, parasitics,
# the picture and the interface tables of the derivative
handoff-64: $(RTB64_DESIGN) $(RTB64_LIKE)
	$(RTB64_MAKE) gds views final_timing
	$(MAKE) --no-print-directory $(RTB64_PNG)
	python3 scripts/handoff_tables.py --design rtb64 --views $(RTB64_VIEWS) --reports $(RTB64_DIR)/reports \
	    --out doc/handoff_tables_1_5.rst --command "make handoff-64"

.PHONY: handoff-64
