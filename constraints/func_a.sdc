# ============================================================================
# func_a.sdc
# Functional mode A: port clock from pll_a_clk
# ============================================================================

set port_master  pll_a_clk
set port_idle    pll_b_clk
set port_period  941.0
set port_setup   28.0

source [file join [file dirname [info script]] functional.sdc]
