# ============================================================================
# rtb.toml
# Sign-off configuration of level rtb, release 1.0
# ============================================================================

include = ["signoff/rtb.limits.toml", "signoff/rtb_block.toml"]
design  = "design.json"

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
# Views
# ----------------------------------------------------------------------------

[files]
synth = "build/rtb/1_synth.v"
def   = "build/rtb/6_final.def"
gds   = "build/rtb/6_final.gds"
