# ============================================================================
# func_a.sdc
# Functional mode A of the 1.25 GHz grade
# ============================================================================

set here [file dirname [info script]]
source $here/grade.sdc

set port_master  pll_a_clk
set port_idle    pll_b_clk
set port_period  $a_period
set port_setup   28.0

source $here/functional.sdc
