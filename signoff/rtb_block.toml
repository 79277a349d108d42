# ============================================================================
# rtb_block.toml
# Ports, macros, scan and crossings of every rtb configuration
# ============================================================================

# ----------------------------------------------------------------------------
# Port drive and load, and budgets in scan shift
# ----------------------------------------------------------------------------

# The partners drive through a buffer of strength 4 and each port sees 4 fF.
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Scan ports follow the tester timing: half the shift period.
[[timing.port]]
name       = "scan_*"
input_pct  = [0, 50]
output_pct = [0, 50]

# The functional ports keep their functional budgets in scan shift.
[[timing.port]]
name       = "fab_*"
modes      = ["scan_shift"]
input_pct  = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name      = "ack_*"
modes     = ["scan_shift"]
input_pct = [0, 50]

[[timing.port]]
name       = "eg_*"
modes      = ["scan_shift"]
output_pct = [0, 40]

[[timing.port]]
name     = "ring_in_*"
modes    = ["scan_shift"]
input_ns = [0, 4.0]

[[timing.port]]
name      = "ring_out_*"
modes     = ["scan_shift"]
output_ns = [0, 4.0]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macro/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------------
# Clock domain crossings and asynchronous inputs
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["rate_sel"]
to     = ["u_clock_mux.u_sequencer_sync.stage"]
reason = "rate_sel is an asynchronous pin, taken by the sequencer through two flops on pll_b_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_clock_mux.enable_a", "u_clock_mux.request_a", "u_port_regs.access_acknowledge", "u_ring_node.access_request"]
reason = "branch request and enable of the clock mux, and the request and acknowledge of the ring handshake, each cross through two flops"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset_sync.rst", "u_ring_reset_sync.stage"]
reason = "ring reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from   = ["port_rst_n"]
to     = ["u_port_reset_sync.rst", "u_port_reset_sync.stage"]
reason = "port reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from   = ["mux_rst_n"]
to     = ["u_clock_mux.u_sequencer_reset.rst", "u_clock_mux.u_sequencer_reset.stage", "u_clock_mux.u_branch_a_sync.stage", "u_clock_mux.u_branch_b_sync.stage"]
reason = "mux reset, taken as a stop request through the sequencer's and each branch's own synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_port_regs.access_read_data"]
to     = ["u_ring_node.read_data"]
reason = "read data is held in the port domain until the acknowledge, which the ring node takes through its synchronizer, has been seen"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.access_write_data", "u_ring_node.access_address", "u_ring_node.access_write"]
reason = "address, write flag and data are held by the ring node while the request, which the port side takes through its synchronizer, is high"

[[crossing]]
scheme = "static"
from   = ["ring_node_id"]
reason = "a strap that is fixed while the block runs"
