# ============================================================================
# rtb_eco2_decoder.toml
# Mutants of release 1.4 drawn in the ack decoder's surroundings
# ============================================================================

# Release 1.4 changes the ack decoder only. Every other module below the top
# and the control unit is kept free of mutants, so this draw falls in the
# decoder, the control unit's own statements and the top's connections (the
# top cannot be kept). The draw over all modules is that of rtb_eco2.toml.
include = ["signoff/rtb_eco2.toml"]

[[mutants.keep]]
module = "rtb_ack_bitmap"
reason = "unchanged by release 1.4, drawn in rtb_eco2.toml"

[[mutants.keep]]
module = "rtb_window"
reason = "unchanged by release 1.4, drawn in rtb_eco2.toml"

[[mutants.keep]]
module = "rtb_resend_arbiter"
reason = "unchanged by release 1.4, drawn in rtb_eco2.toml"

[[mutants.keep]]
module = "rtb_clock_mux"
reason = "unchanged by release 1.4, drawn in rtb_eco2.toml"

[[mutants.keep]]
module = "rtb_egress"
reason = "unchanged by release 1.4, drawn in rtb_eco2.toml"

[[mutants.keep]]
module = "rtb_ingress"
reason = "unchanged by release 1.4, drawn in rtb_eco2.toml"

[[mutants.keep]]
module = "rtb_port_regs"
reason = "unchanged by release 1.4, drawn in rtb_eco2.toml"

[[mutants.keep]]
module = "rtb_reset_sync"
reason = "unchanged by release 1.4, drawn in rtb_eco2.toml"

[[mutants.keep]]
module = "rtb_ring_node"
reason = "unchanged by release 1.4, drawn in rtb_eco2.toml"

[[mutants.keep]]
module = "rtb_store"
reason = "unchanged by release 1.4, drawn in rtb_eco2.toml"
