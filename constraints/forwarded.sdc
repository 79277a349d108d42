# ============================================================================
# forwarded.sdc
# Forwarded port clocks on the west and east edges
# ============================================================================

create_generated_clock -name port_clk_west -source $mux_output \
    -master_clock port_clk -divide_by 1 -combinational [get_ports port_clk_west]
create_generated_clock -name port_clk_east -source $mux_output \
    -master_clock port_clk -divide_by 1 -combinational [get_ports port_clk_east]
