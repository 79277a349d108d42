# ============================================================================
# rtb_eco1.toml
# Sign-off configuration of ECO 1 on release 1.0
# ============================================================================

include = ["signoff/rtb.limits.toml", "signoff/rtb_block.toml", "signoff/rtb_eco1_frozen.toml"]
name    = "rtb-eco1"
design  = "build/eco1/src/design.json"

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

# The patched RTL, synthesized anew, is what the ECO layout is compared with.
[files]
synth = "build/eco1/1_synth.v"
def   = "build/eco1/6_final.def"
gds   = "build/eco1/6_final.gds"

# ----------------------------------------------------------------------------
# ECO figures against the released layout
# ----------------------------------------------------------------------------

# Bounds from the synthesized patch, specification section 17.3
[[goal]]
figure = "cells_added"
max    = 1184

[[goal]]
figure = "cells_removed"
max    = 335

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 6968

# ----------------------------------------------------------------------------
# Directed bench
# ----------------------------------------------------------------------------

# Bitmap bit (121, 3) and bit 2 of UNCORRECTABLE_COUNT, which the main bench
# sees only when its timing happens to expose them
[[extra_bench]]
top      = "rtb_counters_tb"
files    = ["tests/rtb_counters_tb.sv"]
plusargs = ["+test=bitmap", "+test=uncorrectable"]
