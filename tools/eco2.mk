# ============================================================================
# eco2.mk
# Release 1.4: REJ patch, resynthesis and metal-only stages
# ============================================================================

ECO2_DIR     := build/eco2
ECO2_SRC     := $(ECO2_DIR)/src
ECO2_PATCH   := eco/eco2.patch
ECO2_DESIGN  := $(ECO2_DIR)/design.json
ECO2_CONFIG  := signoff/rtb_eco2.toml
ECO2_START   := $(SPARE_DIR)/6_final
ECO2_PLAN    := $(SPARE_DIR)/reports/spare_plan.json
ECO2_RTL      = $(shell python3 -c "import json; print(*json.load(open('$(ECO2_DESIGN)'))['files'])")
ECO2_ENV     := BUILD_DIR=$(ECO2_DIR) SYNTH_DIR=$(ECO2_DIR)/synth SYNTH_NETLIST=$(ECO2_DIR)/1_synth.v \
                FLOW_VARIANT=eco2
ECO2_FLOW    := flow/eco2_settings.tcl $(SPARE_SETTINGS) $(FAST_SETTINGS) $(FLOW_COMMON) $(FAST_SDC)
ECO2_VIEWS   := $(ECO2_DIR)/views
ECO2_PNG     := doc/layout_eco2.png

# Release 1.3's layout, built by its own rules where it is missing
$(ECO2_START).odb $(ECO2_START).def $(ECO2_START).v $(SPARE_DIR)/6_final.gds:
	$(MAKE) --no-print-directory spare-final spare-gds

# ----------------------------------------------------------------------------
# Patched copy: release 1.1's patched sources with the REJ patch
# ----------------------------------------------------------------------------

$(ECO2_SRC)/design.json: $(ECO2_PATCH) $(ECO_DESIGN)
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_DIR)
	cp -r $(ECO_SRC) $(ECO2_SRC)
	patch -s -d $(ECO2_SRC) -p1 < $(ECO2_PATCH)

$(ECO2_DESIGN): $(ECO2_SRC)/design.json scripts/fast_design.py
	python3 scripts/fast_design.py --patched $(ECO2_SRC)/design.json --out $@

eco2-src: $(ECO2_DESIGN)

# The patched model writes the patched vector files again, byte for byte.
ECO2_CASES ?= $(ECO2_SRC)/tests/cases

eco2-vectors: $(ECO2_DESIGN)
	rm -rf $(ECO2_DIR)/vectors
	mkdir -p $(ECO2_DIR)/vectors/model
	cp $(ECO2_SRC)/model/*.py $(ECO2_DIR)/vectors/model/
	python3 $(ECO2_DIR)/vectors/model/gen_vectors.py
	@test -n "$$(ls $(ECO2_CASES)/*.hex)"
	@for file in $(ECO2_CASES)/*.hex; do \
	    cmp $$file $(ECO2_DIR)/vectors/tests/cases/$$(basename $$file) \
	        || { echo "eco2-vectors: FAIL, $$file is not what the patched model gives"; exit 1; }; \
	done; echo "eco2-vectors: the patched model gives every patched vector file"

# ----------------------------------------------------------------------------
# Resynthesis of the patched RTL at the grade's period (not laid out)
# ----------------------------------------------------------------------------

# The grade's synthesis writes the choices that the resynthesis follows, so
# that the patched netlist keeps the grade's structure outside the change.
ECO2_LIKE := $(FAST_DIR)/synth/choices.txt

$(ECO2_LIKE): tools/synth.tcl
	$(MAKE) --no-print-directory fast-synth
	@test -f $@

$(ECO2_DIR)/1_synth.v: $(ECO2_DESIGN) tools/synth.tcl $(FAST_SDC) $(ECO2_LIKE)
	@mkdir -p $(ECO2_DIR)/synth $(ECO2_DIR)/logs
	SYNTH_DIR=$(ECO2_DIR)/synth SYNTH_NETLIST=$@ SYNTH_SDC=constraints/fast/func_a.sdc RTL_FILES="$(ECO2_RTL)" \
	    SYNTH_LIKE=$(ECO2_LIKE) \
	    gatesyn --run-record $(ECO2_DIR)/synth/record.json tools/synth.tcl > $(ECO2_DIR)/synth/synth.log 2>&1 \
	    || (tail -30 $(ECO2_DIR)/synth/synth.log; exit 1)
	@grep -h "FLOW-040\|FLOW-063" $(ECO2_DIR)/synth/synth.log

eco2-synth: $(ECO2_DIR)/1_synth.v

# ----------------------------------------------------------------------------
# Patch points and spare cells, found on release 1.3's final netlist
# ----------------------------------------------------------------------------

$(ECO2_DIR)/patch.tcl: $(ECO2_START).v $(ECO2_START).def scripts/eco2_patch.py scripts/eco_patch.py
	@mkdir -p $(ECO2_DIR)/logs $(ECO2_DIR)/reports
	test -f $(ECO2_PLAN) || (echo "no spare plan $(ECO2_PLAN)"; exit 1)
	python3 scripts/eco2_patch.py --netlist $(ECO2_START).v --def $(ECO2_START).def --plan $(ECO2_PLAN) \
	    $(addprefix --lib ,$(ECO_LIBS)) --tcl $@ --summary $(ECO2_DIR)/reports/patch.json \
	    > $(ECO2_DIR)/logs/patch.log 2>&1 || (tail -20 $(ECO2_DIR)/logs/patch.log; rm -f $@; exit 1)
	@tail -1 $(ECO2_DIR)/logs/patch.log

eco2-patch: $(ECO2_DIR)/patch.tcl

# ----------------------------------------------------------------------------
# Stages on release 1.3's final database
# ----------------------------------------------------------------------------

$(ECO2_DIR)/5_5_eco2_patch.odb: flow/eco2_patch.tcl $(ECO2_DIR)/patch.tcl $(ECO2_START).odb $(ECO2_FLOW)
	@mkdir -p $(ECO2_DIR)/logs $(ECO2_DIR)/reports
	$(ECO2_ENV) ECO_START=$(ECO2_START).odb ECO_PATCH=$(ECO2_DIR)/patch.tcl \
	    $(LAYPNR) flow/eco2_patch.tcl > $(ECO2_DIR)/logs/5_5_eco2_patch.log 2>&1 \
	    || (tail -30 $(ECO2_DIR)/logs/5_5_eco2_patch.log; rm -f $@; exit 1)
	@grep -h "^eco2:" $(ECO2_DIR)/logs/5_5_eco2_patch.log

# Before any routing, the patched netlist is proved equal to the patched RTL,
# with the resynthesis's stages as hints.
ECO2_EQUIV_OK := $(ECO2_DIR)/reports/equiv_patch.ok

$(ECO2_EQUIV_OK): $(ECO2_DIR)/5_5_eco2_patch.odb $(ECO2_DIR)/1_synth.v
	rm -f $@
	$(MAKE) --no-print-directory equiv-place EQUIV_PLACED=$(ECO2_DIR)/5_5_eco2_patch.odb EQUIV_RTL="$(ECO2_RTL)" \
	    EQUIV_HINTS=$(ECO2_DIR)/synth/stages EQUIV_ROOT=$$(readlink -f build)/equiv-eco2
	cp $$(readlink -f build)/equiv-eco2/place/result.txt $@

eco2-equiv-patch: $(ECO2_EQUIV_OK)

$(ECO2_DIR)/5_6_eco2_scratch.def: flow/eco2_route.tcl $(ECO2_DIR)/5_5_eco2_patch.odb $(ECO2_EQUIV_OK) $(ECO2_FLOW)
	$(ECO2_ENV) $(LAYPNR) flow/eco2_route.tcl > $(ECO2_DIR)/logs/5_6_eco2_route.log 2>&1 \
	    || (tail -30 $(ECO2_DIR)/logs/5_6_eco2_route.log; rm -f $@; exit 1)
	@grep -h "^eco2 route:\|DRT-0199\|ANT-000" $(ECO2_DIR)/logs/5_6_eco2_route.log | tail -4

$(ECO2_DIR)/5_6_eco2_route.def: $(ECO2_DIR)/5_6_eco2_scratch.def scripts/eco2_splice.py
	python3 scripts/eco2_splice.py --patched $(ECO2_DIR)/5_5_eco2_patch.def --routed $< \
	    --nets $(ECO2_DIR)/reports/nets_changed.txt --out $@

$(ECO2_DIR)/6_final.odb: flow/eco2_final.tcl $(ECO2_DIR)/5_6_eco2_route.def $(ECO2_FLOW)
	$(ECO2_ENV) $(LAYPNR) flow/eco2_final.tcl > $(ECO2_DIR)/logs/6_final.log 2>&1 \
	    || (tail -30 $(ECO2_DIR)/logs/6_final.log; rm -f $@; exit 1)
	@grep -h "^worst slack\|^stage" $(ECO2_DIR)/logs/6_final.log

$(ECO2_DIR)/6_final.def $(ECO2_DIR)/6_final.v: $(ECO2_DIR)/6_final.odb
	@test -f $@

eco2-final: $(ECO2_DIR)/6_final.odb

# ----------------------------------------------------------------------------
# GDS, views, reports and picture of release 1.4
# ----------------------------------------------------------------------------

$(ECO2_DIR)/6_final.gds: $(ECO2_DIR)/6_final.def flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(ECO2_DIR)/6_final.def --out $@ --platform $(PLATFORM_DIR) \
	    $(foreach lef,$(GDS_LEFS),--lef $(lef)) $(foreach gds,$(CELL_GDS),--gds $(gds)) \
	    > $(ECO2_DIR)/logs/6_gds.log 2>&1 \
	    || (tail -20 $(ECO2_DIR)/logs/6_gds.log; rm -f $@; exit 1)

$(ECO2_VIEWS)/rtb.lef: $(ECO2_DIR)/6_final.odb flow/views.tcl $(ECO2_FLOW)
	@mkdir -p $(ECO2_VIEWS)
	$(ECO2_ENV) VIEW_KIND=abstract $(LAYPNR) flow/views.tcl > $(ECO2_DIR)/logs/6_views_abstract.log 2>&1 \
	    || (tail -20 $(ECO2_DIR)/logs/6_views_abstract.log; exit 1)

$(ECO2_VIEWS)/rtb_%.lib: $(ECO2_DIR)/6_final.odb flow/views.tcl $(ECO2_FLOW)
	@mkdir -p $(ECO2_VIEWS)
	$(ECO2_ENV) VIEW_KIND=timing VIEW_CORNER=$(lastword $(subst _, ,$*)) \
	    VIEW_MODE=$(patsubst %_$(lastword $(subst _, ,$*)),%,$*) \
	    $(LAYPNR) flow/views.tcl > $(ECO2_DIR)/logs/6_views_$*.log 2>&1 \
	    || (tail -20 $(ECO2_DIR)/logs/6_views_$*.log; exit 1)

$(ECO2_DIR)/reports/final_%.log: $(ECO2_DIR)/6_final.odb flow/report_timing.tcl $(ECO2_FLOW)
	@mkdir -p $(ECO2_DIR)/reports
	$(ECO2_ENV) REPORT_MODE=$* REPORT_STAGE=6_final $(LAYPNR) flow/report_timing.tcl > $@.tmp 2>&1 \
	    || (tail -30 $@.tmp; exit 1)
	@mv $@.tmp $@
	@grep -h "^timing " $@

$(ECO2_PNG): $(ECO2_DIR)/6_final.def $(ECO2_DIR)/patch.tcl flow/picture.py
	@rm -f $@
	$(PYTHON_EXE) flow/picture.py --def $(ECO2_DIR)/6_final.def $(foreach lef,$(GDS_LEFS),--lef $(lef)) --out $@ \
	    $(foreach cell,$(shell python3 -c "import json; print(*[c['cell'] for c in json.load(open('$(ECO2_DIR)/reports/patch.json'))['spare_cells']])"),--mark $(cell)) \
	    --ring-um 4 --mark-name "used spare cells" > $(ECO2_DIR)/logs/picture.log 2>&1 \
	    || (tail -20 $(ECO2_DIR)/logs/picture.log; rm -f $@; exit 1)

.PHONY: eco2-src eco2-vectors eco2-synth eco2-patch eco2-equiv-patch eco2-final

# ----------------------------------------------------------------------------
# Patch paths
# ----------------------------------------------------------------------------

# Slack through each patch point, releases 1.3 and 1.4, by mode and corner
ECO2_PATH_RUNS := $(foreach release,spare eco2,$(foreach mode,$(VIEW_MODES),$(foreach corner,slow fast,\
                    $(ECO2_DIR)/reports/paths/$(release)_$(mode)_$(corner).log)))

$(ECO2_DIR)/reports/patch_cells.txt: $(ECO2_DIR)/patch.tcl
	python3 -c "import json; s = json.load(open('$(ECO2_DIR)/reports/patch.json')); \
	    print(*dict.fromkeys([p['cell'] for d in s['decoders'] for p in d['patch_points']] \
	    + [c['cell'] for c in s['spare_cells']]), sep='\n')" > $@

$(ECO2_DIR)/reports/paths/%.log: $(ECO2_DIR)/reports/patch_cells.txt $(ECO2_DIR)/6_final.odb flow/eco2_paths.tcl
	@mkdir -p $(dir $@)
	BUILD_DIR=build/$(word 1,$(subst _, ,$*)) FLOW_VARIANT=eco2 PATHS_STAGE=6_final \
	    PATHS_MODE=$(patsubst $(word 1,$(subst _, ,$*))_%_$(lastword $(subst _, ,$*)),%,$*) \
	    PATHS_CORNER=$(lastword $(subst _, ,$*)) PATHS_CELLS=$< \
	    $(subst -threads $(THREADS),-threads 2,$(LAYPNR)) flow/eco2_paths.tcl > $@.tmp 2>&1 || (tail -20 $@.tmp; exit 1)
	@mv $@.tmp $@

# ----------------------------------------------------------------------------
# Hand-off views of release 1.4
# ----------------------------------------------------------------------------

# GDS, abstract, netlist, timing models and constraints by mode, parasitics,
# the picture, the interface tables and the masks that changed
ECO2_MASKS := $(ECO2_DIR)/reports/masks.txt

$(ECO2_MASKS): $(ECO2_DIR)/6_final.gds $(SPARE_DIR)/6_final.gds scripts/compare_gds_layers.py
	$(PYTHON_EXE) scripts/compare_gds_layers.py --before $(SPARE_DIR)/6_final.gds --after $(ECO2_DIR)/6_final.gds \
	    --layer-properties $(PLATFORM_DIR)/KLayout/asap7.lyp --out $@.tsv > $@.tmp 2>&1 \
	    || (tail -20 $@.tmp; exit 1)
	@mv $@.tmp $@
	@tail -1 $@

handoff-eco2: $(ECO2_DIR)/6_final.gds $(ECO2_VIEWS)/rtb.lef $(ECO_VIEWS)/rtb.lef \
              $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(ECO2_VIEWS)/rtb_$(mode)_$(corner).lib)) \
              $(foreach mode,$(REPORT_MODES),$(ECO2_DIR)/reports/final_$(mode).log) $(ECO2_PNG) $(ECO2_MASKS)
	python3 scripts/compare_lef_pins.py --reference $(ECO_VIEWS)/rtb.lef --candidate $(ECO2_VIEWS)/rtb.lef
	python3 scripts/handoff_tables.py --views $(ECO2_VIEWS) --reports $(ECO2_DIR)/reports \
	    --out doc/handoff_tables_1_4.rst --command "make handoff-eco2"

.PHONY: handoff-eco2

# ----------------------------------------------------------------------------
# Slack of every path class, release 1.3 against 1.4
# ----------------------------------------------------------------------------

$(ECO2_DIR)/reports/slack_1.4.txt: $(ECO2_DIR)/6_final.odb flow/path_table.tcl
	@mkdir -p $(ECO2_DIR)/reports $(ECO2_DIR)/logs
	$(SPARE_SLACK_ENV) BUILD_DIR=$(ECO2_DIR) FLOW_VARIANT=eco2 REPORT_OUT=$@ \
	    $(LAYPNR) flow/path_table.tcl > $(ECO2_DIR)/logs/slack_1.4.log 2>&1 \
	    || (tail -30 $(ECO2_DIR)/logs/slack_1.4.log; rm -f $@; exit 1)

eco2-path-classes: $(SPARE_DIR)/reports/slack_1.3.txt $(ECO2_DIR)/reports/slack_1.4.txt
	python3 scripts/path_classes.py --paths "1.3=$(SPARE_DIR)/reports/slack_1.3.txt" \
	    "1.4=$(ECO2_DIR)/reports/slack_1.4.txt" | tee $(ECO2_DIR)/reports/path_classes.txt
	@sed -n "s/^path loop func_a /loop of release 1.3, /p" $(SPARE_DIR)/logs/slack_1.3.log \
	    | tee -a $(ECO2_DIR)/reports/path_classes.txt
	@sed -n "s/^path loop func_a /loop of release 1.4, /p" $(ECO2_DIR)/logs/slack_1.4.log \
	    | tee -a $(ECO2_DIR)/reports/path_classes.txt

.PHONY: eco2-path-classes
