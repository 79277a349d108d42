# ============================================================================
# equiv.mk
# Equivalence of the netlists against the RTL
# ============================================================================

PLATFORM_DIR  ?= /opt/orfs/flow/platforms/asap7
BUILD_DIR     ?= build/rtb
SYNTH_DIR     ?= $(BUILD_DIR)/synth
SYNTH_NETLIST ?= $(BUILD_DIR)/1_synth.v
RTL_FILES     ?= $(shell python3 -c "import json; print(*json.load(open('design.json'))['files'])")

# The reference RTL and the synthesis hints have names of their own, so that
# a check of another design (the ECO's) never reaches the release's layout
# rules, which build from RTL_FILES.
EQUIV_RTL     ?= $(RTL_FILES)
EQUIV_HINTS   ?= $(SYNTH_DIR)/stages

# eqcheck refuses a path through a symbolic link, and build/ is one.
EQUIV_ROOT    := $(shell readlink -f build)/equiv
EQUIV_TOP     ?= rtb
EQUIV_MACRO   ?= fakeregfile_128x64
EQUIV_CLOCKS  := pll_a_clk pll_b_clk ring_clk scan_clk
EQUIV_THREADS ?= 4
EQUIV_BUDGET  ?= 1800
EQUIV_PLACED  ?= $(BUILD_DIR)/3_3_detail_place.odb
# A bad case expects the check to find a difference (exit 1).
EQUIV_EXPECT  ?= 0
PLACED_NETLIST = $(EQUIV_ROOT)/$(basename $(notdir $(EQUIV_PLACED))).v

# Libraries, as synthesis reads them, the macro last
EQUIV_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
EQUIV_LIBS    := $(strip $(foreach vt,LVT SLVT,\
                   $(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)) \
                   $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
                 $(EQUIV_LIB_DIR)/$(EQUIV_MACRO).lib)

comma := ,
empty :=
space := $(empty) $(empty)

# ----------------------------------------------------------------------------
# One check: $(1) job name, $(2) netlist, $(3) constants, $(4) removed ports,
# $(5) expected exit status
# ----------------------------------------------------------------------------

# The reference is written afresh from the RTL for every check. A check that
# overruns its budget by five minutes is stopped.
define equiv_check
	@rm -rf $(EQUIV_ROOT)/$(1)
	@mkdir -p $(EQUIV_ROOT)/$(1)/in
	@gatesyn ref --top $(EQUIV_TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --blackbox $(EQUIV_MACRO) \
	    $(addprefix --remove-port ,$(4)) --findings $(EQUIV_ROOT)/$(1)/in/findings.txt \
	    -o $(EQUIV_ROOT)/$(1)/in/ref.v $(EQUIV_RTL) > $(EQUIV_ROOT)/$(1)/ref.log 2>&1 \
	    || (tail -20 $(EQUIV_ROOT)/$(1)/ref.log; exit 1)
	cp $(2) $(EQUIV_ROOT)/$(1)/in/net.v
	@sed -e 's|@TOP@|$(EQUIV_TOP)|' \
	    -e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))|" \
	    -e 's|@CLOCKS@|$(subst $(space),$(comma) ,$(EQUIV_CLOCKS))|' \
	    -e 's|@CONSTANTS@|$(3)|' \
	    -e "s|@HINTS@|$$(readlink -f $(EQUIV_HINTS))|" \
	    -e 's|@THREADS@|$(EQUIV_THREADS)|' \
	    -e 's|@BUDGET@|$(EQUIV_BUDGET)|' \
	    tools/equiv/job.yaml.in > $(EQUIV_ROOT)/$(1)/job.yaml
	@cd $(EQUIV_ROOT)/$(1) || exit 1; start=$$(date +%s); status=0; \
	    timeout $$(($(EQUIV_BUDGET) + 300)) eqcheck --config job.yaml > run.log 2>&1 || status=$$?; \
	    echo "$(1) exit=$$status seconds=$$(($$(date +%s) - start)) netlist=$(2)" > result.txt; \
	    grep -h "Verdict" run.log || tail -5 run.log; cat result.txt; \
	    test $$status -eq $(5) || (echo "$(1): exit $$status, expected $(5)"; exit 1)
endef

# ----------------------------------------------------------------------------
# Synthesized netlist
# ----------------------------------------------------------------------------

equiv-synth: $(SYNTH_NETLIST) $(EQUIV_RTL) tools/equiv/job.yaml.in
	$(call equiv_check,synth,$(SYNTH_NETLIST),,,0)

# ----------------------------------------------------------------------------
# Placed netlist, with scan
# ----------------------------------------------------------------------------

# scan_en is held at 0, so every scan flop takes its functional input.
$(PLACED_NETLIST): $(EQUIV_PLACED) tools/equiv/placed_netlist.tcl
	@mkdir -p $(EQUIV_ROOT)
	LAYOUT_ODB=$(EQUIV_PLACED) NETLIST_FILE=$@ DROP_PORTS="scan_out*" laypnr -threads $(EQUIV_THREADS) -exit \
	    tools/equiv/placed_netlist.tcl > $(PLACED_NETLIST:.v=.log) 2>&1 \
	    || (tail -20 $(PLACED_NETLIST:.v=.log); rm -f $@; exit 1)

equiv-place: $(PLACED_NETLIST) $(EQUIV_RTL) tools/equiv/job.yaml.in
	$(call equiv_check,place,$(PLACED_NETLIST),scan_en: 0,scan_out,$(EQUIV_EXPECT))

# ----------------------------------------------------------------------------
# A netlist file with scan outputs already taken off
# ----------------------------------------------------------------------------

EQUIV_NETLIST ?=

equiv-netlist: $(EQUIV_RTL) tools/equiv/job.yaml.in
	@test -f "$(EQUIV_NETLIST)" || (echo "equiv-netlist: no netlist $(EQUIV_NETLIST)"; exit 1)
	$(call equiv_check,netlist,$(EQUIV_NETLIST),scan_en: 0,scan_out,$(EQUIV_EXPECT))

# ----------------------------------------------------------------------------
# Bad netlist
# ----------------------------------------------------------------------------

# The first LVT inverter of the synthesized netlist becomes a buffer. The
# target passes only if the check finds the difference (exit 1); a pass or
# no answer fails it.
$(EQUIV_ROOT)/bad.v: $(SYNTH_NETLIST)
	@mkdir -p $(EQUIV_ROOT)
	sed '0,/INVx1_ASAP7_75t_L /s//BUFx2_ASAP7_75t_L /' $< > $@
	@! cmp -s $< $@ || (echo "equiv-bad: no inverter to change"; rm -f $@; exit 1)

equiv-bad: $(EQUIV_ROOT)/bad.v $(EQUIV_RTL) tools/equiv/job.yaml.in
	$(call equiv_check,bad,$(EQUIV_ROOT)/bad.v,,,1)

.PHONY: equiv-synth equiv-place equiv-netlist equiv-bad
