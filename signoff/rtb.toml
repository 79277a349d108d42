# ============================================================================
# rtb.toml
# Sign-off configuration of level rtb
# ============================================================================

include = "signoff/rtb.limits.toml"
design  = "design.json"

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

[files]
synth = "build/rtb/1_synth.v"
def   = "build/rtb/6_final.def"
gds   = "build/rtb/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func_a"
sdc  = ["constraints/func_a.sdc"]

[[mode]]
name = "func_b"
sdc  = ["constraints/func_b.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/scan_shift.sdc"]

# ----------------------------------------------------------------------------
# Port drive and load, and budgets in scan shift
# ----------------------------------------------------------------------------

# The partners drive through a buffer of strength 4 and each port sees 4 fF.
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Scan ports follow the tester timing: half the shift period.
[[timing.port]]
name       = "scan_*"
input_pct  = [0, 50]
output_pct = [0, 50]

# The functional ports keep their functional budgets in scan shift.
[[timing.port]]
name       = "fab_*"
modes      = ["scan_shift"]
input_pct  = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name      = "ack_*"
modes     = ["scan_shift"]
input_pct = [0, 50]

[[timing.port]]
name       = "eg_*"
modes      = ["scan_shift"]
output_pct = [0, 40]

[[timing.port]]
name     = "ring_in_*"
modes    = ["scan_shift"]
input_ns = [0, 4.0]

[[timing.port]]
name      = "ring_out_*"
modes     = ["scan_shift"]
output_ns = [0, 4.0]

# The clock mux sequencer keeps running on the PLL clocks in scan shift.
[[timing.clock]]
name           = "pll_a_clk"
modes          = ["scan_shift"]
period_ns      = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "pll_b_clk"
modes          = ["scan_shift"]
period_ns      = 1.25
uncertainty_ns = [0.008, 0.038]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macro/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added after the floorplan and stitched after global placement"
