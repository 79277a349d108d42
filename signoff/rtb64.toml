# ============================================================================
# rtb64.toml
# Sign-off configuration of the 64-slot derivative, release 1.5
# ============================================================================

include = ["signoff/rtb64.limits.toml", "signoff/rtb_block.toml"]
name    = "rtb64"
design  = "build/rtb64/design.json"

# ----------------------------------------------------------------------------
# Modes, with release 1.1's constraints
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
# Macro
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["build/rtb64/src/rtl/macro/fakeregfile_64x64.sv"]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

[files]
synth = "build/rtb64/1_synth.v"
def   = "build/rtb64/6_final.def"
gds   = "build/rtb64/6_final.gds"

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

# Outline at the derivative's freeze, from its first synthesis and placement
[[goal]]
figure = "die_area_um2"
max    = 15330

# ----------------------------------------------------------------------------
# Directed benches at 64 slots
# ----------------------------------------------------------------------------

# The register ring does not depend on the slot count, so its run leaves the
# main bench's twelve to the over-limit workload.
[[extra_bench]]
top      = "rtb64_tb"
files    = ["build/rtb64/src/tb/rtb64_tb.sv"]
plusargs = ["+test=ring"]

# Every receiver's clear range at each end nibble, and every receiver's
# resend queue with several entries held
[[extra_bench]]
top      = "rtb64_counters_tb"
files    = ["build/rtb64/src/tests/rtb64_counters_tb.sv"]
plusargs = ["+test=bitmap", "+test=uncorrectable", "+test=ranges", "+test=queues"]

[[extra_bench]]
top      = "rtb64_rej_tb"
files    = ["build/rtb64/src/tests/rtb64_rej_tb.sv"]
plusargs = ["+test=edges", "+test=lost", "+test=resets", "+test=gobackn", "+test=gobackn_short", "+test=decoder", "+test=clocks"]
