# ============================================================================
# rtb.toml
# Sign-off configuration of level rtb, release 1.0
# ============================================================================

include = ["signoff/rtb.limits.toml", "signoff/rtb_block.toml"]
design  = "design.json"

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

[files]
synth = "build/rtb/1_synth.v"
def   = "build/rtb/6_final.def"
gds   = "build/rtb/6_final.gds"
