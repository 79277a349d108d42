# ============================================================================
# func_b.sdc
# Functional mode B: port clock from pll_b_clk
# ============================================================================

set port_master  pll_b_clk
set port_idle    pll_a_clk
set port_period  1250.0
set port_setup   38.0

source [file join [file dirname [info script]] functional.sdc]
