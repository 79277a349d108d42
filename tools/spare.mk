# ============================================================================
# spare.mk
# Layout of release 1.3, the grade with a spare-cell reserve
# ============================================================================

SPARE_DIR      := build/spare
SPARE_CONFIG   := signoff/rtb_spare.toml
SPARE_SETTINGS := flow/spare_settings.tcl

# Release 1.3 lays out the grade's synthesized netlist anew, with the
# clusters placed after global placement and stitched into the chains.
SPARE_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(SPARE_DIR) SYNTH_DIR=$(FAST_DIR)/synth \
    SYNTH_NETLIST=$(FAST_DIR)/1_synth.v SYNTH_SDC=constraints/fast/func_a.sdc FLOW_VARIANT=spare \
    RTL_FILES="$(ECO_RTL)" SDC_FILES="$(FAST_SDC)" \
    FLOW_COMMON="$(FLOW_COMMON) $(FAST_SETTINGS) $(SPARE_SETTINGS)" \
    PIN_TEMPLATE=$(FAST_PINS) STITCH_FROM=3_1_spare \
    LAYOUT_PNG=$(SPARE_DIR)/layout_plain.png ROUTED_PNG=$(SPARE_DIR)/layout_routed.png

# Any stage or report of tools.mk for release 1.3: make spare-place,
# spare-spare, spare-final, spare-placed_timing and so on
spare-%: $(FAST_DESIGN) $(FAST_PINS)
	$(SPARE_MAKE) $*

# ----------------------------------------------------------------------------
# Picture and hand-off views of release 1.3
# ----------------------------------------------------------------------------

doc/layout_spare.png: $(SPARE_DIR)/6_final.def flow/picture.py
	@rm -f $@
	$(PYTHON_EXE) flow/picture.py --def $(SPARE_DIR)/6_final.def \
	    $(foreach lef,$(GDS_LEFS),--lef $(lef)) --out $@ --mark spare_ --mark-name "spare cells" > $(SPARE_DIR)/logs/picture.log 2>&1 \
	    || (tail -20 $(SPARE_DIR)/logs/picture.log; rm -f $@; exit 1)

handoff-spare: $(FAST_DESIGN) $(FAST_PINS) $(ECO_VIEWS)/rtb.lef
	$(SPARE_MAKE) gds views final_timing $(SPARE_DIR)/reports/paths_6_final.txt
	$(MAKE) --no-print-directory doc/layout_spare.png
	python3 scripts/compare_lef_pins.py --reference $(ECO_VIEWS)/rtb.lef --candidate $(SPARE_DIR)/views/rtb.lef
	python3 scripts/handoff_tables.py --views $(SPARE_DIR)/views --reports $(SPARE_DIR)/reports \
	    --out doc/handoff_tables_1_3.rst --command "make handoff-spare"

.PHONY: handoff-spare

# ----------------------------------------------------------------------------
# Slack of every path class, release 1.2 against 1.3
# ----------------------------------------------------------------------------

# Endpoints up to 1 ns of slack are listed, so every class and both loops
# on one register have a figure.
SPARE_CLASS_BOUND := 1000.0
SPARE_SLACK_ENV    = REPORT_MODE=func_a REPORT_STAGE=6_final REPORT_SLACK_MAX=$(SPARE_CLASS_BOUND) \
    SYNTH_DIR=$(FAST_DIR)/synth SYNTH_NETLIST=$(FAST_DIR)/1_synth.v

$(SPARE_DIR)/reports/slack_1.2.txt: $(FAST_DIR)/6_final.odb flow/path_table.tcl
	@mkdir -p $(SPARE_DIR)/reports $(SPARE_DIR)/logs
	$(SPARE_SLACK_ENV) BUILD_DIR=$(FAST_DIR) FLOW_VARIANT=fast REPORT_OUT=$@ \
	    $(LAYPNR) flow/path_table.tcl > $(SPARE_DIR)/logs/slack_1.2.log 2>&1 \
	    || (tail -30 $(SPARE_DIR)/logs/slack_1.2.log; rm -f $@; exit 1)

$(SPARE_DIR)/reports/slack_1.3.txt: $(SPARE_DIR)/6_final.odb flow/path_table.tcl
	@mkdir -p $(SPARE_DIR)/reports $(SPARE_DIR)/logs
	$(SPARE_SLACK_ENV) BUILD_DIR=$(SPARE_DIR) FLOW_VARIANT=spare REPORT_OUT=$@ \
	    $(LAYPNR) flow/path_table.tcl > $(SPARE_DIR)/logs/slack_1.3.log 2>&1 \
	    || (tail -30 $(SPARE_DIR)/logs/slack_1.3.log; rm -f $@; exit 1)

spare-path-classes: $(SPARE_DIR)/reports/slack_1.2.txt $(SPARE_DIR)/reports/slack_1.3.txt
	python3 scripts/path_classes.py --paths "1.2=$(SPARE_DIR)/reports/slack_1.2.txt" \
	    "1.3=$(SPARE_DIR)/reports/slack_1.3.txt" | tee $(SPARE_DIR)/reports/path_classes.txt
	@for release in 1.2 1.3; do sed -n "s/^path loop func_a /loop of release $$release, /p" \
	    $(SPARE_DIR)/logs/slack_$$release.log; done | tee -a $(SPARE_DIR)/reports/path_classes.txt

.PHONY: spare-path-classes
