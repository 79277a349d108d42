# ============================================================================
# tools.mk
# Synthesis and layout stages of rtb
# ============================================================================

PLATFORM_DIR  ?= /opt/orfs/flow/platforms/asap7
PYTHON_EXE    ?= /opt/eda/bin/python
BUILD_DIR     ?= build/rtb
THREADS       ?= 8
RTL_FILES     ?= $(shell python3 -c "import json; print(*json.load(open('design.json'))['files'])")
SYNTH_DIR     ?= $(BUILD_DIR)/synth
SYNTH_NETLIST ?= $(BUILD_DIR)/1_synth.v
LAYOUT_PNG    ?= doc/layout.png
ROUTED_PNG    ?= runs/layout_routed.png
PLACED_DEF    ?= $(BUILD_DIR)/3_3_detail_place.def
SYNTH_SDC     ?= constraints/func_a.sdc
PIN_TEMPLATE  ?=
FLOW_VARIANT  ?=
DESIGN_NAME   ?= rtb
MACRO_NAME    ?= fakeregfile_128x64
STITCH_FROM   ?= 3_1_place

SDC_FILES     := $(wildcard constraints/*.sdc)
FLOW_COMMON   := flow/settings.tcl flow/common.tcl $(wildcard tools/hooks/*.tcl)
LAYPNR        := laypnr -threads $(THREADS) -exit

HOOK_DIR      ?= tools/hooks

export PLATFORM_DIR BUILD_DIR SYNTH_DIR SYNTH_NETLIST THREADS HOOK_DIR FLOW_VARIANT

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(SYNTH_NETLIST): tools/synth.tcl $(RTL_FILES) $(SDC_FILES)
	@mkdir -p $(SYNTH_DIR)
	SYNTH_SDC=$(SYNTH_SDC) RTL_FILES="$(RTL_FILES)" \
	    gatesyn --run-record $(SYNTH_DIR)/record.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	    || (tail -30 $(SYNTH_DIR)/synth.log; exit 1)
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log

synth: $(SYNTH_NETLIST)

# ----------------------------------------------------------------------------
# Layout stages, each from the database of the one before
# ----------------------------------------------------------------------------

define layout_stage
$(BUILD_DIR)/$(1).odb: flow/$(2).tcl $(3) $(FLOW_COMMON) $(SDC_FILES)
	@mkdir -p $(BUILD_DIR)/logs
	$(LAYPNR) flow/$(2).tcl > $(BUILD_DIR)/logs/$(1).log 2>&1 \
	    || (tail -30 $(BUILD_DIR)/logs/$(1).log; rm -f $$@; exit 1)
	@test -f $$@
$(BUILD_DIR)/$(1).def: $(BUILD_DIR)/$(1).odb
	@test -f $$@
$(2): $(BUILD_DIR)/$(1).odb
endef

$(eval $(call layout_stage,2_1_floorplan,floorplan,$(SYNTH_NETLIST) $(PIN_TEMPLATE)))
$(eval $(call layout_stage,2_2_scan_replace,scan_replace,$(BUILD_DIR)/2_1_floorplan.odb))
$(eval $(call layout_stage,2_3_pdn,pdn,$(BUILD_DIR)/2_2_scan_replace.odb))
$(eval $(call layout_stage,3_1_place,place,$(BUILD_DIR)/2_3_pdn.odb))
$(eval $(call layout_stage,3_1_spare,spare,$(BUILD_DIR)/3_1_place.odb))
$(eval $(call layout_stage,3_2_scan_stitch,scan_stitch,$(BUILD_DIR)/$(STITCH_FROM).odb))
$(eval $(call layout_stage,3_3_detail_place,detail_place,$(BUILD_DIR)/3_2_scan_stitch.odb))
$(eval $(call layout_stage,4_1_cts,cts,$(BUILD_DIR)/3_3_detail_place.odb))
$(eval $(call layout_stage,4_2_scan_order,scan_order,$(BUILD_DIR)/4_1_cts.odb))
$(eval $(call layout_stage,4_3_cts_repair,cts_repair,$(BUILD_DIR)/4_2_scan_order.odb))
$(eval $(call layout_stage,5_2_route,route,$(BUILD_DIR)/4_3_cts_repair.odb))

# The routed repair runs once a mode, in a session of its own.
$(BUILD_DIR)/5_3_eco.odb: ECO_ARGS := ECO_MODE=func_a ECO_FROM=5_2_route ECO_TO=5_3_eco
$(BUILD_DIR)/5_4_eco_scan.odb: ECO_ARGS := ECO_MODE=scan_shift ECO_FROM=5_3_eco ECO_TO=5_4_eco_scan

$(BUILD_DIR)/5_3_eco.odb: $(BUILD_DIR)/5_2_route.odb
$(BUILD_DIR)/5_4_eco_scan.odb: $(BUILD_DIR)/5_3_eco.odb
$(BUILD_DIR)/5_3_eco.odb $(BUILD_DIR)/5_4_eco_scan.odb: flow/eco.tcl $(FLOW_COMMON) $(SDC_FILES)
	@mkdir -p $(BUILD_DIR)/logs
	$(ECO_ARGS) $(LAYPNR) flow/eco.tcl > $(BUILD_DIR)/logs/$(basename $(notdir $@)).log 2>&1 \
	    || (tail -30 $(BUILD_DIR)/logs/$(basename $(notdir $@)).log; rm -f $@; exit 1)
	@test -f $@

eco: $(BUILD_DIR)/5_4_eco_scan.odb

$(eval $(call layout_stage,6_final,final,$(BUILD_DIR)/5_4_eco_scan.odb))

# ----------------------------------------------------------------------------
# Hand-off views of the final layout
# ----------------------------------------------------------------------------

FINAL_GDS   ?= $(BUILD_DIR)/6_final.gds
VIEWS_DIR   ?= $(BUILD_DIR)/views
VIEW_MODES  := func_a func_b scan_shift
VIEW_CORNERS := slow fast
GDS_LEFS    := $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
                 asap7sc7p5t_28_SL_1x_220121a.lef $(MACRO_NAME).lef)
CELL_GDS    := $(addprefix $(PLATFORM_DIR)/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds)

$(FINAL_GDS): $(BUILD_DIR)/6_final.def flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(BUILD_DIR)/6_final.def --out $@ --platform $(PLATFORM_DIR) \
	    $(foreach lef,$(GDS_LEFS),--lef $(lef)) $(foreach gds,$(CELL_GDS),--gds $(gds)) \
	    > $(BUILD_DIR)/logs/6_gds.log 2>&1 \
	    || (tail -20 $(BUILD_DIR)/logs/6_gds.log; rm -f $@; exit 1)

gds: $(FINAL_GDS)

$(VIEWS_DIR)/$(DESIGN_NAME).lef: $(BUILD_DIR)/6_final.odb flow/views.tcl $(FLOW_COMMON)
	@mkdir -p $(VIEWS_DIR)
	VIEW_KIND=abstract $(LAYPNR) flow/views.tcl > $(BUILD_DIR)/logs/6_views_abstract.log 2>&1 \
	    || (tail -20 $(BUILD_DIR)/logs/6_views_abstract.log; exit 1)

$(VIEWS_DIR)/$(DESIGN_NAME)_%.lib: $(BUILD_DIR)/6_final.odb flow/views.tcl $(FLOW_COMMON) $(SDC_FILES)
	@mkdir -p $(VIEWS_DIR)
	VIEW_KIND=timing VIEW_CORNER=$(lastword $(subst _, ,$*)) VIEW_MODE=$(patsubst %_$(lastword $(subst _, ,$*)),%,$*) \
	    $(LAYPNR) flow/views.tcl > $(BUILD_DIR)/logs/6_views_$*.log 2>&1 \
	    || (tail -20 $(BUILD_DIR)/logs/6_views_$*.log; exit 1)

views: $(VIEWS_DIR)/$(DESIGN_NAME).lef \
       $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN_NAME)_$(mode)_$(corner).lib))

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

REPORT_MODES := func_a func_b scan_shift

$(BUILD_DIR)/reports/%.log: $(BUILD_DIR)/3_3_detail_place.odb flow/report_timing.tcl $(FLOW_COMMON)
	@mkdir -p $(BUILD_DIR)/reports
	REPORT_MODE=$* REPORT_STAGE=3_3_detail_place $(LAYPNR) flow/report_timing.tcl > $@.tmp 2>&1 \
	    || (tail -30 $@.tmp; exit 1)
	@mv $@.tmp $@
	@grep -h "^timing " $@

placed_timing: $(foreach mode,$(REPORT_MODES),$(BUILD_DIR)/reports/$(mode).log)

$(BUILD_DIR)/reports/final_%.log: $(BUILD_DIR)/6_final.odb flow/report_timing.tcl $(FLOW_COMMON)
	@mkdir -p $(BUILD_DIR)/reports
	REPORT_MODE=$* REPORT_STAGE=6_final $(LAYPNR) flow/report_timing.tcl > $@.tmp 2>&1 \
	    || (tail -30 $@.tmp; exit 1)
	@mv $@.tmp $@
	@grep -h "^timing " $@

final_timing: $(foreach mode,$(REPORT_MODES),$(BUILD_DIR)/reports/final_$(mode).log)

# Failing func_a endpoints of one stage, for the path classes
$(BUILD_DIR)/reports/paths_%.txt: $(BUILD_DIR)/%.odb flow/path_table.tcl $(FLOW_COMMON) $(SDC_FILES)
	@mkdir -p $(BUILD_DIR)/reports
	REPORT_MODE=func_a REPORT_STAGE=$* REPORT_OUT=$@ $(LAYPNR) flow/path_table.tcl > $(BUILD_DIR)/logs/paths_$*.log 2>&1 \
	    || (tail -30 $(BUILD_DIR)/logs/paths_$*.log; rm -f $@; exit 1)
	@grep -h "^path table" $(BUILD_DIR)/logs/paths_$*.log

$(LAYOUT_PNG): $(BUILD_DIR)/6_final.def flow/picture.py
	@rm -f $@
	$(PYTHON_EXE) flow/picture.py --def $(BUILD_DIR)/6_final.def \
	    $(foreach lef,$(GDS_LEFS),--lef $(lef)) --out $@ > $(BUILD_DIR)/logs/picture.log 2>&1 \
	    || (tail -20 $(BUILD_DIR)/logs/picture.log; rm -f $@; exit 1)

$(ROUTED_PNG): $(BUILD_DIR)/6_final.def flow/picture.tcl flow/settings.tcl
	@rm -f $@
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD_DIR)/6_final.def PICTURE_FILE=$(abspath $@) \
	    openroad -no_init -exit flow/picture.tcl > $(BUILD_DIR)/logs/picture_routed.log 2>&1 \
	    || (tail -20 $(BUILD_DIR)/logs/picture_routed.log; exit 1)
	@test -f $@

picture: $(LAYOUT_PNG) $(ROUTED_PNG)

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------

# The bad case must be refused, so this target passes only on a failure.
check-layout-bad:
	@if python3 tests/check_layout_targets.py --def tests/cases/bad_layout.def --settings flow/settings.tcl; then \
	    echo "check_layout_targets passed a bad layout"; exit 1; \
	else \
	    echo "check_layout_targets refused the bad layout, as it must"; \
	fi


.PHONY: synth floorplan scan_replace pdn place spare scan_stitch detail_place placed_timing picture \
        cts scan_order cts_repair route eco final gds views final_timing check-layout-bad
