# ============================================================================
# sim.mk
# Reset X-check and scan shift simulations
# ============================================================================

PLATFORM_DIR  ?= /opt/orfs/flow/platforms/asap7
BUILD_DIR     ?= build/rtb
SYNTH_NETLIST ?= $(BUILD_DIR)/1_synth.v
RTL_FILES     ?= $(shell python3 -c "import json; print(*json.load(open('design.json'))['files'])")

# The simulated RTL and netlist have names of their own, so that a check of
# another design (the ECO's) never reaches the release's synthesis rule.
SIM_RTL       ?= $(RTL_FILES)
SIM_NETLIST   ?= $(SYNTH_NETLIST)

FLOW_HOME     ?= /opt/orfs/flow
export FLOW_HOME

SIM_ROOT      := build/ownchecks
SIM_THREADS   ?= 4
SIM_SEED      ?= 1
SIM_MACRO     ?= rtl/macro/fakeregfile_128x64.sv
XCHECK_BENCH  ?= tests/reset_xcheck_tb.sv
SCAN_BENCH    ?= tests/scan_shift_tb.sv
SIM_CELLS     := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
SCAN_ODB      ?= $(BUILD_DIR)/3_3_detail_place.odb
SCAN_DIR       = $(SIM_ROOT)/scan/$(basename $(notdir $(SCAN_ODB)))
POPPY         := poppy sim --timescale 1ns/1ps --threads $(SIM_THREADS) --seed $(SIM_SEED)

# Flops that the plan keeps off the scan chains
SCAN_OFF      := 'u_clock_mux.*' '*reset_sync*' '*_sync.*'

# ----------------------------------------------------------------------------
# One run: $(1) name, $(2) files, $(3) top, $(4) options, $(5) expected exit
# ----------------------------------------------------------------------------

# A run passes only with the expected exit status and the matching verdict
# line from the bench, so a run that stops early never counts.
define sim_run
	@mkdir -p $(SIM_ROOT)/$(1)
	@printf '%s\n' $(2) > $(SIM_ROOT)/$(1)/files.f
	@start=$$(date +%s); status=0; \
	    $(POPPY) -f $(SIM_ROOT)/$(1)/files.f --top $(3) $(4) > $(SIM_ROOT)/$(1)/sim.log 2>&1 || status=$$?; \
	    echo "$(1) exit=$$status seconds=$$(($$(date +%s) - start))" > $(SIM_ROOT)/$(1)/result.txt; \
	    grep -h " PASS \| FAIL " $(SIM_ROOT)/$(1)/sim.log | tail -1 || true; cat $(SIM_ROOT)/$(1)/result.txt; \
	    grep -q " $(if $(filter 0,$(5)),PASS,FAIL) " $(SIM_ROOT)/$(1)/sim.log \
	        || (echo "$(1): no $(if $(filter 0,$(5)),PASS,FAIL) line"; tail -20 $(SIM_ROOT)/$(1)/sim.log; exit 1); \
	    test $$status -eq $(5) || (echo "$(1): exit $$status, expected $(5)"; grep -m 10 "ERROR" $(SIM_ROOT)/$(1)/sim.log; exit 1)
endef

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# The kit ships RVT models only. The RTL's SLVT cells get renamed copies,
# and a netlist is renamed to RVT in a run-time copy instead, because the
# function does not depend on the threshold.
$(SIM_ROOT)/kit_cells.v: $(SIM_RTL) scripts/kit_cells.py
	@mkdir -p $(SIM_ROOT)
	python3 scripts/kit_cells.py $@ $(SIM_RTL)

$(SIM_ROOT)/synth_rvt.v: $(SIM_NETLIST)
	@mkdir -p $(SIM_ROOT)
	sed -E 's/(_ASAP7_75t)_(L|SL)\b/\1_R/g' $< > $@

NETLIST_MODELS := $(addprefix -v ,$(SIM_CELLS)) $(SIM_MACRO)

# ----------------------------------------------------------------------------
# Reset X-check
# ----------------------------------------------------------------------------

xcheck-rtl: $(SIM_ROOT)/kit_cells.v $(XCHECK_BENCH)
	$(call sim_run,xcheck-rtl-a,$(SIM_RTL) $(SIM_MACRO) $< $(XCHECK_BENCH),reset_xcheck_tb,+rate_sel=0,0)
	$(call sim_run,xcheck-rtl-b,$(SIM_RTL) $(SIM_MACRO) $< $(XCHECK_BENCH),reset_xcheck_tb,+rate_sel=1,0)

xcheck-synth: $(SIM_ROOT)/synth_rvt.v $(XCHECK_BENCH)
	$(call sim_run,xcheck-synth-a,$(NETLIST_MODELS) $< $(XCHECK_BENCH),reset_xcheck_tb,-nospecify +rate_sel=0,0)
	$(call sim_run,xcheck-synth-b,$(NETLIST_MODELS) $< $(XCHECK_BENCH),reset_xcheck_tb,-nospecify +rate_sel=1,0)

# The placed netlist carries scan, which the bench holds off with scan_en.
xcheck-place: $(SCAN_DIR)/placed_rvt.v $(XCHECK_BENCH)
	$(call sim_run,xcheck-place-a,$(NETLIST_MODELS) $< $(XCHECK_BENCH),reset_xcheck_tb,-nospecify +rate_sel=0,0)
	$(call sim_run,xcheck-place-b,$(NETLIST_MODELS) $< $(XCHECK_BENCH),reset_xcheck_tb,-nospecify +rate_sel=1,0)

# The send pointer loses its reset in a copy of the arbiter. The target
# passes only if the bench reports unknown outputs.
$(SIM_ROOT)/xcheck-bad/rtb_resend_arbiter.sv: rtl/rtb_resend_arbiter.sv
	@mkdir -p $(dir $@)
	sed "0,/send_seq <= '0;/{/send_seq <= '0;/d}" $< > $@
	@! cmp -s $< $@ || (echo "xcheck-bad: no reset line removed"; rm -f $@; exit 1)

xcheck-bad: $(SIM_ROOT)/kit_cells.v $(SIM_ROOT)/xcheck-bad/rtb_resend_arbiter.sv tests/reset_xcheck_tb.sv
	$(call sim_run,xcheck-bad,$(subst rtl/rtb_resend_arbiter.sv,$(SIM_ROOT)/xcheck-bad/rtb_resend_arbiter.sv,$(SIM_RTL)) \
	    $(SIM_MACRO) $< tests/reset_xcheck_tb.sv,reset_xcheck_tb,+rate_sel=0,1)
	@grep -q "unknown" $(SIM_ROOT)/xcheck-bad/sim.log || (echo "xcheck-bad: failed, but not on an unknown output"; exit 1)

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

$(SCAN_DIR)/placed.v: $(SCAN_ODB) tools/equiv/placed_netlist.tcl
	@mkdir -p $(dir $@)
	LAYOUT_ODB=$(SCAN_ODB) NETLIST_FILE=$@ laypnr -threads $(SIM_THREADS) -exit tools/equiv/placed_netlist.tcl \
	    > $(SCAN_DIR)/netlist.log 2>&1 || (tail -20 $(SCAN_DIR)/netlist.log; rm -f $@; exit 1)

$(SCAN_DIR)/placed_rvt.v: $(SCAN_DIR)/placed.v
	sed -E 's/(_ASAP7_75t)_(L|SL)\b/\1_R/g' $< > $@

$(SCAN_DIR)/scan_chains.svh: $(SCAN_DIR)/placed.v scripts/scan_chains.py
	python3 scripts/scan_chains.py $< --order $(SCAN_DIR)/chains.tsv --header $@ \
	    || (rm -f $@; exit 1)

# Chain order against the plan: the mux flops, the reset synchronizers and
# the two-flop synchronizers must stay off every chain.
scan-chains: $(SCAN_DIR)/placed.v scripts/scan_chains.py
	python3 scripts/scan_chains.py $< $(addprefix --forbid ,$(SCAN_OFF))

scan-shift: $(SCAN_DIR)/placed_rvt.v $(SCAN_DIR)/scan_chains.svh $(SCAN_BENCH)
	$(call sim_run,scan-shift,$(NETLIST_MODELS) $< $(SCAN_BENCH),scan_shift_tb,-nospecify +incdir+$(SCAN_DIR),0)

# Chain 3 with one flop bypassed, against the good chain table. The target
# passes only if the shift finds the difference.
$(SIM_ROOT)/scan-bad/placed_rvt.v: $(SCAN_DIR)/placed_rvt.v scripts/scan_chains.py
	@mkdir -p $(dir $@)
	python3 scripts/scan_chains.py $< --rewire 3 --output $@ > /dev/null

scan-shift-bad: $(SIM_ROOT)/scan-bad/placed_rvt.v $(SCAN_DIR)/scan_chains.svh tests/scan_shift_tb.sv
	$(call sim_run,scan-shift-bad,$(NETLIST_MODELS) $< tests/scan_shift_tb.sv,scan_shift_tb,-nospecify +incdir+$(SCAN_DIR),1)

.PHONY: xcheck-rtl xcheck-synth xcheck-place xcheck-bad scan-chains scan-shift scan-shift-bad

# ----------------------------------------------------------------------------
# Directed bench on a layout's netlist
# ----------------------------------------------------------------------------

# The bench ends with BENCH PASS or BENCH FAIL, so a run passes only with
# exit 0 and that line.
COUNTERS_TESTS  ?= bitmap uncorrectable
COUNTERS_PERIOD ?= 0.800
COUNTERS_BENCH  ?= tests/rtb_counters_tb.sv
COUNTERS_TOP    ?= rtb_counters_tb
REJ_BENCH       ?= tests/rtb_rej_tb.sv
REJ_TOP         ?= rtb_rej_tb

define counters_run
	@mkdir -p $(SCAN_DIR)/counters-$(1)
	@printf '%s\n' $(NETLIST_MODELS) $(SCAN_DIR)/placed_rvt.v $(COUNTERS_BENCH) > $(SCAN_DIR)/counters-$(1)/files.f
	@status=0; $(POPPY) -f $(SCAN_DIR)/counters-$(1)/files.f --top $(COUNTERS_TOP) -nospecify \
	    +test=$(1) +period_ns=$(COUNTERS_PERIOD) > $(SCAN_DIR)/counters-$(1)/sim.log 2>&1 || status=$$?; \
	    echo "counters $(1) on $(SCAN_ODB): exit $$status, $$(grep -h -m 1 'BENCH \(PASS\|FAIL\)' $(SCAN_DIR)/counters-$(1)/sim.log || echo 'no verdict')"; \
	    test $$status -eq 0 && grep -q '^BENCH PASS' $(SCAN_DIR)/counters-$(1)/sim.log \
	        || (tail -20 $(SCAN_DIR)/counters-$(1)/sim.log; exit 1)

endef

counters-netlist: $(SCAN_DIR)/placed_rvt.v $(COUNTERS_BENCH)
	$(foreach test,$(COUNTERS_TESTS),$(call counters_run,$(test)))

.PHONY: counters-netlist

# The REJ bench of release 1.4, run by run, on a layout's netlist
REJ_TESTS ?=

define rej_run
	@mkdir -p $(SCAN_DIR)/rej-$(1)
	@printf '%s\n' $(NETLIST_MODELS) $(SCAN_DIR)/placed_rvt.v $(REJ_BENCH) > $(SCAN_DIR)/rej-$(1)/files.f
	@status=0; $(POPPY) -f $(SCAN_DIR)/rej-$(1)/files.f --top $(REJ_TOP) -nospecify \
	    +test=$(1) +period_ns=$(COUNTERS_PERIOD) > $(SCAN_DIR)/rej-$(1)/sim.log 2>&1 || status=$$?; \
	    echo "rej $(1) on $(SCAN_ODB): exit $$status, $$(grep -h -m 1 'BENCH \(PASS\|FAIL\)' $(SCAN_DIR)/rej-$(1)/sim.log || echo 'no verdict')"; \
	    test $$status -eq 0 && grep -q '^BENCH PASS' $(SCAN_DIR)/rej-$(1)/sim.log \
	        || (tail -20 $(SCAN_DIR)/rej-$(1)/sim.log; exit 1)

endef

rej-netlist: $(SCAN_DIR)/placed_rvt.v $(REJ_BENCH)
	@test -n "$(REJ_TESTS)" || (echo "rej-netlist: no runs named in REJ_TESTS"; exit 1)
	$(foreach test,$(REJ_TESTS),$(call rej_run,$(test)))

.PHONY: rej-netlist
