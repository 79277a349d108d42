# ============================================================================
# ports.sdc
# Port drivers, loads and budgets of the grade
# ============================================================================

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl
set outside      [at_mean_arrival port_clk]
set ring_outside [at_mean_arrival $ring_clock]

# ----------------------------------------------------------------------------
# Fabric, west edge
# ----------------------------------------------------------------------------

set fab_inputs   [get_ports -filter "direction == input" fab_*]
set fab_outputs  [get_ports -filter "direction == output" fab_*]
set_input_delay  {*}$outside -max [expr {0.45 * $port_period}] $fab_inputs
set_input_delay  {*}$outside -min 0.0                          $fab_inputs
set_output_delay {*}$outside -max [expr {0.45 * $port_period}] $fab_outputs
set_output_delay {*}$outside -min 0.0                          $fab_outputs

# ----------------------------------------------------------------------------
# Ack channels and egress, east edge
# ----------------------------------------------------------------------------

set ack_inputs   [get_ports -filter "direction == input" ack_*]
set eg_outputs   [get_ports -filter "direction == output" eg_*]
set_input_delay  {*}$outside -max [expr {0.50 * $port_period}] $ack_inputs
set_input_delay  {*}$outside -min 0.0                          $ack_inputs
set_output_delay {*}$outside -max [expr {0.40 * $port_period}] $eg_outputs
set_output_delay {*}$outside -min 0.0                          $eg_outputs

# ----------------------------------------------------------------------------
# Register ring, south edge
# ----------------------------------------------------------------------------

set ring_inputs  [get_ports ring_in_*]
set ring_outputs [get_ports ring_out_*]
set_input_delay  {*}$ring_outside -max 4000.0 $ring_inputs
set_input_delay  {*}$ring_outside -min 0.0    $ring_inputs
set_output_delay {*}$ring_outside -max 4000.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0    $ring_outputs

# The node number is a strap that never changes while the ring runs.
set_max_delay 10000.0 -ignore_clock_latency -from [get_ports ring_node_id*]
# Static strap: no hold relation to any clock.
set_false_path -hold -from [get_ports ring_node_id*]

# ----------------------------------------------------------------------------
# Scan, north edge
# ----------------------------------------------------------------------------

set scan_inputs  [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$outside -max [expr {0.50 * $port_period}] $scan_inputs
set_input_delay  {*}$outside -min 0.0                          $scan_inputs
set_output_delay {*}$outside -max [expr {0.50 * $port_period}] $scan_outputs
set_output_delay {*}$outside -min 0.0                          $scan_outputs

# The last chain holds the ring node's registers, so its pins are timed
# against the clock that shifts them, ring_clk or scan_clk, both 10 ns.
set ring_scan_input  [get_ports {scan_in[8]}]
set ring_scan_output [get_ports {scan_out[8]}]
set_input_delay  {*}$ring_outside -max [expr {0.50 * $ring_period}] $ring_scan_input
set_input_delay  {*}$ring_outside -min 0.0                          $ring_scan_input
set_output_delay {*}$ring_outside -max [expr {0.50 * $ring_period}] $ring_scan_output
set_output_delay {*}$ring_outside -min 0.0                          $ring_scan_output

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------

set async_inputs [get_ports {rate_sel mux_rst_n port_rst_n ring_rst_n}]

# The rate select and the three resets enter through synchronizers. The
# bound of one A period keeps their wires short and alike across the bits.
set_max_delay $a_period -ignore_clock_latency -from $async_inputs
# Asynchronous inputs: the synchronizers, not hold, protect their capture.
set_false_path -hold -from $async_inputs
