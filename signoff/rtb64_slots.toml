# ============================================================================
# rtb64_slots.toml
# Mutants of the derivative drawn where the slot count acts
# ============================================================================

# The slot count changes the bitmap, the window, the ack decoders, the
# ingress slot counter and the resend arbiter. Every module that it leaves
# unchanged is kept free of mutants, so this draw falls in those units, the
# control unit's own statements and the top's connections (the top cannot be
# kept). The draw over all modules is that of rtb64.toml.
include = ["signoff/rtb64.toml"]

[[mutants.keep]]
module = "rtb_clock_mux"
reason = "unchanged by the slot count, drawn in rtb64.toml"

[[mutants.keep]]
module = "rtb_egress"
reason = "unchanged by the slot count, drawn in rtb64.toml"

[[mutants.keep]]
module = "rtb_port_regs"
reason = "unchanged by the slot count, drawn in rtb64.toml"

[[mutants.keep]]
module = "rtb_reset_sync"
reason = "unchanged by the slot count, drawn in rtb64.toml"

[[mutants.keep]]
module = "rtb_ring_node"
reason = "unchanged by the slot count, drawn in rtb64.toml"

[[mutants.keep]]
module = "rtb_store"
reason = "unchanged by the slot count, drawn in rtb64.toml"
