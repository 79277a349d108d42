# ============================================================================
# scan_shift.sdc
# Scan shift and capture of the grade
# ============================================================================

set here     [file dirname [info script]]
set released [file dirname $here]
source $here/grade.sdc
source $released/clock_mux.sdc

set port_period  10000.0

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]
set_clock_uncertainty -setup 300.0 [get_clocks scan_clk]
set_clock_uncertainty -hold  8.0   [get_clocks scan_clk]

# The port clock starts at the OR3 that joins the gated branches.
create_generated_clock -name port_clk -source [get_ports scan_clk] \
    -master_clock scan_clk -divide_by 1 -combinational $mux_output
set_clock_uncertainty -setup 300.0 [get_clocks port_clk]
set_clock_uncertainty -hold  8.0   [get_clocks port_clk]

source $released/forwarded.sdc

# The PLLs keep running during shift and clock the mux sequencer, whose
# branch gates scan_mode holds off. Both gate arcs are disabled so that the
# scan branch alone reaches the port clock.
create_clock -name pll_a_clk -period $a_period [get_ports pll_a_clk]
create_clock -name pll_b_clk -period 1250.0 [get_ports pll_b_clk]
set_clock_uncertainty -setup 28.0 [get_clocks pll_a_clk]
set_clock_uncertainty -setup 38.0 [get_clocks pll_b_clk]
set_clock_uncertainty -hold  8.0  [get_clocks {pll_a_clk pll_b_clk}]
# Branch A is held off by scan_mode during shift.
set_disable_timing -from CLK -to GCLK $gate_pll_a_clk
# Branch B is held off by scan_mode during shift.
set_disable_timing -from CLK -to GCLK $gate_pll_b_clk

# The ring node takes scan_clk through its clock select, and ring_clk is
# stopped while the ring is scanned.
set_case_analysis 0 [get_ports ring_clk]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# Scan mode is left without case analysis because a clock gate whose enable
# is held at 1 passes no rising edge in the timer. It is static during shift.
set_max_delay 10000.0 -ignore_clock_latency -from [get_ports scan_mode]
# Static test pin: it changes only while every clock is stopped.
set_false_path -hold -from [get_ports scan_mode]

set ring_clock scan_clk
set ring_period 10000.0
source $here/ports.sdc

# The sequencer enables pass between the PLL domains through two-flop
# synchronizers. The bound keeps each crossing within one A period.
set_max_delay $a_period -ignore_clock_latency -from [get_clocks pll_a_clk] -to [get_clocks pll_b_clk]
# Asynchronous PLL crossing: no hold relation exists between the branches.
set_false_path -hold -from [get_clocks pll_a_clk] -to [get_clocks pll_b_clk]
# The B-to-A enable crossing is bounded like the A-to-B one.
set_max_delay $a_period -ignore_clock_latency -from [get_clocks pll_b_clk] -to [get_clocks pll_a_clk]
# Asynchronous PLL crossing: no hold relation exists between the branches.
set_false_path -hold -from [get_clocks pll_b_clk] -to [get_clocks pll_a_clk]

source $released/derates.sdc
