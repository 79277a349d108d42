# ============================================================================
# functional.sdc
# Clocks, crossings and ports of both modes of the grade
# ============================================================================

set here     [file dirname [info script]]
set released [file dirname $here]
source $released/clock_mux.sdc

# ----------------------------------------------------------------------------
# Source clocks
# ----------------------------------------------------------------------------

create_clock -name pll_a_clk  -period $a_period [get_ports pll_a_clk]
create_clock -name pll_b_clk  -period 1250.0   [get_ports pll_b_clk]
create_clock -name ring_clk   -period 10000.0  [get_ports ring_clk]

set_clock_uncertainty -setup 28.0   [get_clocks pll_a_clk]
set_clock_uncertainty -setup 38.0   [get_clocks pll_b_clk]
set_clock_uncertainty -setup 300.0  [get_clocks ring_clk]
set_clock_uncertainty -hold  8.0    [get_clocks {pll_a_clk pll_b_clk ring_clk}]

# ----------------------------------------------------------------------------
# Port clock
# ----------------------------------------------------------------------------

# The idle PLL branch is held off by its enable synchronizer, which case
# analysis cannot reach, so its gate arc is disabled to keep the idle clock
# off the port domain.
set_disable_timing -from CLK -to GCLK [set gate_$port_idle]

# The port clock starts at the OR3 that joins the gated branches.
create_generated_clock -name port_clk -source [get_ports $port_master] \
    -master_clock $port_master -divide_by 1 -combinational $mux_output
set_clock_uncertainty -setup $port_setup  [get_clocks port_clk]
set_clock_uncertainty -hold  8.0          [get_clocks port_clk]

source $released/forwarded.sdc

# ----------------------------------------------------------------------------
# Test pins
# ----------------------------------------------------------------------------

# Scan mode and scan enable are 0 in both functional modes, which turns off
# the scan branch of the clock mux and the shift paths.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
# The test clock is stopped outside scan shift.
set_case_analysis 0 [get_ports scan_clk]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

set ring_clock ring_clk
set ring_period 10000.0
source $here/ports.sdc

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

# The cross-coupled branch enables pass between the PLL domains through
# two-flop synchronizers. The bound keeps each crossing within one A period.
set_max_delay $a_period -ignore_clock_latency -from [get_clocks pll_a_clk] -to [get_clocks pll_b_clk]
# Asynchronous PLL crossing: no hold relation exists between the branches.
set_false_path -hold -from [get_clocks pll_a_clk] -to [get_clocks pll_b_clk]
# The B-to-A enable crossing is bounded like the A-to-B one.
set_max_delay $a_period -ignore_clock_latency -from [get_clocks pll_b_clk] -to [get_clocks pll_a_clk]
# Asynchronous PLL crossing: no hold relation exists between the branches.
set_false_path -hold -from [get_clocks pll_b_clk] -to [get_clocks pll_a_clk]

# Ring requests reach the port domain through a two-flop synchronizer. The
# bound of one port period keeps the request ahead of its qualifier.
set_max_delay $port_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks port_clk]
# Asynchronous ring-to-port handshake: hold is not related between the clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks port_clk]
# Port acknowledges and held register values return to the ring through a
# synchronizer. One port period bounds the skew between data and acknowledge.
set_max_delay $port_period -ignore_clock_latency -from [get_clocks port_clk] -to [get_clocks ring_clk]
# Asynchronous port-to-ring handshake: hold is not related between the clocks.
set_false_path -hold -from [get_clocks port_clk] -to [get_clocks ring_clk]

source $released/derates.sdc
