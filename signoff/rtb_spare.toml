# ============================================================================
# rtb_spare.toml
# Sign-off configuration of the grade with spare cells, release 1.3
# ============================================================================

include = ["signoff/rtb.limits.toml", "signoff/rtb_block.toml"]
name    = "rtb-spare"
design  = "build/fast/src/design.json"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func_a"
sdc  = ["constraints/fast/func_a.sdc"]

[[mode]]
name = "func_b"
sdc  = ["constraints/fast/func_b.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/fast/scan_shift.sdc"]

# The clock mux sequencer keeps running on the PLL clocks in scan shift.
[[timing.clock]]
name           = "pll_a_clk"
modes          = ["scan_shift"]
period_ns      = 0.800
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "pll_b_clk"
modes          = ["scan_shift"]
period_ns      = 1.25
uncertainty_ns = [0.008, 0.038]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# Release 1.3 lays out the grade's synthesized netlist anew, with the reserve.
[files]
synth = "build/fast/1_synth.v"
def   = "build/spare/6_final.def"
gds   = "build/spare/6_final.gds"

# ----------------------------------------------------------------------------
# Abstract of release 1.1
# ----------------------------------------------------------------------------

[frozen]
start  = "build/eco1/6_final.def"
keep   = ["ports", "pin_order", "pins", "outline"]
reason = "release 1.3 drops into the place of release 1.1 on the base die, so its ports, pins and outline are those of release 1.1"

# ----------------------------------------------------------------------------
# Spare-cell reserve
# ----------------------------------------------------------------------------

# The clusters hold no function: their gates and flop D pins are tied low,
# their gate outputs are open, and their flops only pass the scan chain.
[[inserted]]
hold   = { scan_en = 0 }
stage  = "layout"
reason = "the spare-cell clusters are placed after global placement, for later metal-only fixes, and have no function until one uses them"

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# The grade's A clock, pll_a_clk, at 1.25 GHz
[[goal]]
figure = "period_ns"
max    = 0.800

# ----------------------------------------------------------------------------
# Directed bench
# ----------------------------------------------------------------------------

# Bitmap bit (121, 3) and bit 2 of UNCORRECTABLE_COUNT, which the main bench
# sees only when its timing happens to expose them
[[extra_bench]]
top      = "rtb_counters_tb"
files    = ["tests/rtb_counters_tb.sv"]
plusargs = ["+test=bitmap", "+test=uncorrectable"]
