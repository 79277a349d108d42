// ============================================================================
// scan_shift_tb.sv
// Pattern shifted through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  // Chain lengths and inversions of the netlist under test
  `include "scan_chains.svh"

  localparam realtime SCAN_HALF  = 5.0;
  localparam int      TAIL_BITS  = 128;
  localparam int      MAX_ERRORS = 20;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic         fab_valid;
  logic [543:0] fab_flit;
  logic [7:0]   fab_credit;
  logic         fab_reset;
  logic [7:0]   ack_valid;
  logic [255:0] ack_data;
  logic         eg_valid;
  logic [511:0] eg_payload;
  logic [31:0]  eg_header;
  logic [7:0]   eg_mask;
  logic [9:0]   eg_seq;
  logic [31:0]  eg_crc;
  logic         eg_resend;
  logic         eg_poison;
  logic         port_clk_west;
  logic         port_clk_east;
  logic         ring_in_valid;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic [3:0]   ring_node_id;
  logic         pll_a_clk;
  logic         pll_b_clk;
  logic         ring_clk;
  logic         rate_sel;
  logic         mux_rst_n;
  logic         port_rst_n;
  logic         ring_rst_n;
  logic         scan_clk;
  logic         scan_mode;
  logic         scan_en;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

  rtb dut (.*);

  // ==========================================================================
  // Static inputs
  // ==========================================================================

  // The PLL and ring clocks stay low in shift, and scan_mode is set before
  // scan_clk starts.
  initial begin
    pll_a_clk     = 1'b0;
    pll_b_clk     = 1'b0;
    ring_clk      = 1'b0;
    rate_sel      = 1'b0;
    mux_rst_n     = 1'b1;
    port_rst_n    = 1'b1;
    ring_rst_n    = 1'b1;
    fab_valid     = 1'b0;
    fab_flit      = '0;
    ack_valid     = '0;
    ack_data      = '0;
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    ring_node_id  = 4'hA;
    scan_mode     = 1'b1;
    scan_en       = 1'b1;
    scan_clk      = 1'b0;
  end

  // ==========================================================================
  // Shift
  // ==========================================================================

  int total;
  int errors = 0;
  int compared [CHAIN_COUNT];
  bit pattern [CHAIN_COUNT][];

  initial begin
    int seed;
    logic expected;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    total = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (CHAIN_LENGTH[chain] + TAIL_BITS > total) begin
        total = CHAIN_LENGTH[chain] + TAIL_BITS;
      end
    end
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      pattern[chain] = new[total];
      for (int bit_index = 0; bit_index < total; bit_index++) begin
        pattern[chain][bit_index] = 1'($urandom);
      end
      compared[chain] = 0;
    end

    // Bit 0 is on scan_in before the first rising edge, and after n rising
    // edges a chain of n flops shows it on scan_out.
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      scan_in[chain] = pattern[chain][0];
    end
    #(2 * SCAN_HALF);
    fork
      forever #SCAN_HALF scan_clk = ~scan_clk;
    join_none

    for (int cycle = 1; cycle < total; cycle++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (cycle >= CHAIN_LENGTH[chain]) begin
          expected = pattern[chain][cycle - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTS[chain];
          if (scan_out[chain] !== expected) begin
            errors++;
            if (errors <= MAX_ERRORS) begin
              $error("chain %0d, cycle %0d: scan_out=%b, expected %b (bit %0d of the pattern)",
                     chain, cycle, scan_out[chain], expected, cycle - CHAIN_LENGTH[chain]);
            end
          end
          compared[chain]++;
        end
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("chain %0d: %0d flops, %0s, %0d bits compared", chain, CHAIN_LENGTH[chain],
               CHAIN_INVERTS[chain] ? "inverting" : "not inverting", compared[chain]);
      if (compared[chain] < TAIL_BITS / 2) begin
        $error("chain %0d: only %0d bits compared", chain, compared[chain]);
        errors++;
      end
    end
    if (errors == 0) begin
      $display("SCAN PASS %0d cycles", total);
    end else begin
      $display("SCAN FAIL %0d mismatches", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(100us);
    $error("watchdog: the shift did not finish");
    $finish;
  end

endmodule
