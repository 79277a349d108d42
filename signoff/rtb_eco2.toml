# ============================================================================
# rtb_eco2.toml
# Sign-off configuration of the REJ change, release 1.4
# ============================================================================

include = ["signoff/rtb.limits.toml", "signoff/rtb_block.toml"]
name    = "rtb-eco2"
design  = "build/eco2/design.json"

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

# The patched RTL, synthesized anew at the grade's period, is what the
# rewired layout is compared with. It is not laid out.
[files]
synth = "build/eco2/1_synth.v"
def   = "build/eco2/6_final.def"
gds   = "build/eco2/6_final.gds"

# ----------------------------------------------------------------------------
# Metal-only change on release 1.3
# ----------------------------------------------------------------------------

[frozen]
start  = "build/spare/6_final.def"
keep   = ["base_layers", "clock_tree", "ports", "pin_order", "pins", "outline"]
reason = "release 1.4 is a metal-only change of release 1.3: the same cells in the same places, fill included, the same clock tree, and the abstract of release 1.1"

# ----------------------------------------------------------------------------
# Spare-cell reserve
# ----------------------------------------------------------------------------

# The spare cells that the patch leaves unused hold no function: their gate
# inputs and flop D pins are tied low, their gate outputs are open, and their
# flops only pass the scan chain.
[[inserted]]
hold   = { scan_en = 0 }
stage  = "layout"
reason = "the spare-cell clusters of release 1.3 that the REJ patch leaves unused have no function until a later fix uses them"

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# The grade's A clock, pll_a_clk, at 1.25 GHz
[[goal]]
figure = "period_ns"
max    = 0.800

# The nets that the patch connects, from the patch summary; only these may
# carry new wiring (make eco2-frozen-check compares the two)
[[goal]]
figure = "nets_rerouted"
max    = 63

# ----------------------------------------------------------------------------
# Directed benches
# ----------------------------------------------------------------------------

# Bitmap bit (121, 3) and bit 2 of UNCORRECTABLE_COUNT, which the main bench
# sees only when its timing happens to expose them
[[extra_bench]]
top      = "rtb_counters_tb"
files    = ["tests/rtb_counters_tb.sv"]
plusargs = ["+test=bitmap", "+test=uncorrectable"]

# REJ edge cases, a lost flit, the first cycle after each reset and a
# go-back-N receiver, from the specification, section 20
[[extra_bench]]
top      = "rtb_rej_tb"
files    = ["tests/rtb_rej_tb.sv"]
plusargs = ["+test=edges", "+test=lost", "+test=resets", "+test=gobackn", "+test=gobackn_short", "+test=decoder", "+test=clocks"]
