# ============================================================================
# eco.mk
# ECO 1: patched copy, synthesis and stages on the released layout
# ============================================================================

ECO_DIR      := build/eco1
ECO_SRC      := $(ECO_DIR)/src
ECO_PATCH    := eco/eco1.patch
ECO_DESIGN   := $(ECO_SRC)/design.json
ECO_CONFIG   := signoff/rtb_eco1.toml
ECO_RELEASE  := $(BUILD_DIR)/6_final
ECO_RTL       = $(shell python3 -c "import json; print(*json.load(open('$(ECO_DESIGN)'))['files'])")
ECO_ENV      := BUILD_DIR=$(ECO_DIR) SYNTH_DIR=$(ECO_DIR)/synth SYNTH_NETLIST=$(ECO_DIR)/1_synth.v
ECO_FLOW     := flow/eco1_settings.tcl $(FLOW_COMMON) $(SDC_FILES)
ECO_LIBS     := $(strip $(foreach vt,LVT SLVT,\
                  $(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)) \
                  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
                $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib)
RELEASED     := $(RTL) $(BENCH) design.json model/rtb_model.py model/gen_vectors.py $(wildcard tests/cases/*.hex)

# ----------------------------------------------------------------------------
# Patched copy of the released sources
# ----------------------------------------------------------------------------

$(ECO_DESIGN): $(ECO_PATCH) $(RELEASED)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/model $(ECO_SRC)/tests/cases
	cp -r rtl tb design.json $(ECO_SRC)/
	cp model/rtb_model.py model/gen_vectors.py $(ECO_SRC)/model/
	cp tests/cases/*.hex $(ECO_SRC)/tests/cases/
	patch -s -d $(ECO_SRC) -p1 < $(ECO_PATCH)

eco-src: $(ECO_DESIGN)

# The patched model writes the patched vector files again, byte for byte.
ECO_CASES ?= $(ECO_SRC)/tests/cases

eco-vectors: $(ECO_DESIGN)
	rm -rf $(ECO_DIR)/vectors
	mkdir -p $(ECO_DIR)/vectors/model
	cp $(ECO_SRC)/model/*.py $(ECO_DIR)/vectors/model/
	python3 $(ECO_DIR)/vectors/model/gen_vectors.py
	@test -n "$$(ls $(ECO_CASES)/*.hex)"
	@for file in $(ECO_CASES)/*.hex; do \
	    cmp $$file $(ECO_DIR)/vectors/tests/cases/$$(basename $$file) \
	        || { echo "eco-vectors: FAIL, $$file is not what the patched model gives"; exit 1; }; \
	done; echo "eco-vectors: the patched model gives every patched vector file"

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL and the patch
# ----------------------------------------------------------------------------

$(ECO_DIR)/1_synth.v: $(ECO_DESIGN) tools/synth.tcl $(SDC_FILES)
	@mkdir -p $(ECO_DIR)/synth $(ECO_DIR)/logs
	SYNTH_DIR=$(ECO_DIR)/synth SYNTH_NETLIST=$@ SYNTH_SDC=constraints/func_a.sdc RTL_FILES="$(ECO_RTL)" \
	    gatesyn --run-record $(ECO_DIR)/synth/record.json tools/synth.tcl > $(ECO_DIR)/synth/synth.log 2>&1 \
	    || (tail -30 $(ECO_DIR)/synth/synth.log; exit 1)
	@grep -h "FLOW-040" $(ECO_DIR)/synth/synth.log

eco-synth: $(ECO_DIR)/1_synth.v

$(ECO_DIR)/patch.tcl: $(ECO_DIR)/1_synth.v $(ECO_RELEASE).odb scripts/eco_patch.py flow/settings.tcl
	@mkdir -p $(ECO_DIR)/logs
	python3 scripts/eco_patch.py --new $(ECO_DIR)/1_synth.v --layout $(ECO_RELEASE).v --def $(ECO_RELEASE).def \
	    $(addprefix --lib ,$(ECO_LIBS)) --macro-lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
	    --settings flow/settings.tcl --tcl $@ --summary $(ECO_DIR)/patch.json --proofs $(ECO_DIR)/proofs.json \
	    > $(ECO_DIR)/logs/patch.log 2>&1 || (tail -20 $(ECO_DIR)/logs/patch.log; rm -f $@; exit 1)
	@tail -1 $(ECO_DIR)/logs/patch.log

eco-patch: $(ECO_DIR)/patch.tcl

# ----------------------------------------------------------------------------
# Stages on the released layout
# ----------------------------------------------------------------------------

# $(1) stage, $(2) script, $(3) prerequisites, $(4) settings of the run
define eco_stage
$(ECO_DIR)/$(1).odb: flow/$(2).tcl $(3) $(ECO_FLOW)
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	$(ECO_ENV) $(4) $(LAYPNR) flow/$(2).tcl > $(ECO_DIR)/logs/$(1).log 2>&1 \
	    || (tail -30 $(ECO_DIR)/logs/$(1).log; rm -f $$@; exit 1)
	@test -f $$@
$(ECO_DIR)/$(1).def: $(ECO_DIR)/$(1).odb
	@test -f $$@
endef

$(eval $(call eco_stage,5_5_eco1_patch,eco1_patch,$(ECO_DIR)/patch.tcl $(ECO_RELEASE).odb,\
    ECO_START=$(ECO_RELEASE).odb ECO_PATCH=$(ECO_DIR)/patch.tcl))
$(eval $(call eco_stage,5_6_eco1_repair,eco1_repair,$(ECO_DIR)/5_5_eco1_patch.odb,\
    ECO_MODE=func_a ECO_FROM=5_5_eco1_patch ECO_TO=5_6_eco1_repair))
$(eval $(call eco_stage,5_7_eco1_repair_scan,eco1_repair,$(ECO_DIR)/5_6_eco1_repair.odb,\
    ECO_MODE=scan_shift ECO_FROM=5_6_eco1_repair ECO_TO=5_7_eco1_repair_scan))
$(eval $(call eco_stage,6_final,eco1_final,$(ECO_DIR)/5_7_eco1_repair_scan.odb))

eco-final: $(ECO_DIR)/6_final.odb

# ----------------------------------------------------------------------------
# GDS, views, reports and pictures of the ECO layout
# ----------------------------------------------------------------------------

ECO_VIEWS := $(ECO_DIR)/views
ECO_PNG   := doc/layout_eco1.png

$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final.def flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(ECO_DIR)/6_final.def --out $@ --platform $(PLATFORM_DIR) \
	    $(foreach lef,$(GDS_LEFS),--lef $(lef)) $(foreach gds,$(CELL_GDS),--gds $(gds)) \
	    > $(ECO_DIR)/logs/6_gds.log 2>&1 \
	    || (tail -20 $(ECO_DIR)/logs/6_gds.log; rm -f $@; exit 1)

$(ECO_VIEWS)/rtb.lef: $(ECO_DIR)/6_final.odb flow/views.tcl $(FLOW_COMMON)
	@mkdir -p $(ECO_VIEWS)
	$(ECO_ENV) VIEW_KIND=abstract $(LAYPNR) flow/views.tcl > $(ECO_DIR)/logs/6_views_abstract.log 2>&1 \
	    || (tail -20 $(ECO_DIR)/logs/6_views_abstract.log; exit 1)

$(ECO_VIEWS)/rtb_%.lib: $(ECO_DIR)/6_final.odb flow/views.tcl $(FLOW_COMMON) $(SDC_FILES)
	@mkdir -p $(ECO_VIEWS)
	$(ECO_ENV) VIEW_KIND=timing VIEW_CORNER=$(lastword $(subst _, ,$*)) \
	    VIEW_MODE=$(patsubst %_$(lastword $(subst _, ,$*)),%,$*) \
	    $(LAYPNR) flow/views.tcl > $(ECO_DIR)/logs/6_views_$*.log 2>&1 \
	    || (tail -20 $(ECO_DIR)/logs/6_views_$*.log; exit 1)

$(ECO_DIR)/reports/final_%.log: $(ECO_DIR)/6_final.odb flow/report_timing.tcl $(FLOW_COMMON)
	@mkdir -p $(ECO_DIR)/reports
	$(ECO_ENV) REPORT_MODE=$* REPORT_STAGE=6_final $(LAYPNR) flow/report_timing.tcl > $@.tmp 2>&1 \
	    || (tail -30 $@.tmp; exit 1)
	@mv $@.tmp $@
	@grep -h "^timing " $@

$(ECO_PNG): $(ECO_DIR)/6_final.def flow/picture.py
	@rm -f $@
	$(PYTHON_EXE) flow/picture.py --def $(ECO_DIR)/6_final.def \
	    $(foreach lef,$(GDS_LEFS),--lef $(lef)) --out $@ --mark eco1_ > $(ECO_DIR)/logs/picture.log 2>&1 \
	    || (tail -20 $(ECO_DIR)/logs/picture.log; rm -f $@; exit 1)

eco-handoff: $(ECO_DIR)/6_final.gds $(ECO_VIEWS)/rtb.lef \
             $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS)/rtb_$(mode)_$(corner).lib)) \
             $(foreach mode,$(REPORT_MODES),$(ECO_DIR)/reports/final_$(mode).log) $(ECO_PNG)
	python3 scripts/handoff_tables.py --views $(ECO_VIEWS) --reports $(ECO_DIR)/reports \
	    --out doc/handoff_tables.rst

.PHONY: eco-src eco-vectors eco-synth eco-patch eco-final eco-handoff
