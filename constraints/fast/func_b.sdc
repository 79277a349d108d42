# ============================================================================
# func_b.sdc
# Functional mode B of the 1.25 GHz grade
# ============================================================================

set here [file dirname [info script]]
source $here/grade.sdc

set port_master  pll_b_clk
set port_idle    pll_a_clk
set port_period  1250.0
set port_setup   38.0

source $here/functional.sdc
