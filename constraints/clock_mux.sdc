# ============================================================================
# clock_mux.sdc
# Clock mux cells found by query
# ============================================================================

# The mux root is the OR3 that joins the three gated branches. Each branch
# gate is named for the clock that it passes.
set mux_root        [get_cells -filter "ref_name =~ OR3*" u_clock_mux.*]
set mux_output      [get_pins -of_objects $mux_root -filter "direction == output"]
set gate_pll_a_clk  [get_cells -filter "ref_name =~ ICG*" u_clock_mux.*gate_a*]
set gate_pll_b_clk  [get_cells -filter "ref_name =~ ICG*" u_clock_mux.*gate_b*]
set gate_scan       [get_cells -filter "ref_name =~ ICG*" u_clock_mux.*gate_scan*]
