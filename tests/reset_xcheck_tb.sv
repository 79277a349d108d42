// ============================================================================
// reset_xcheck_tb.sv
// Four-state check of the outputs after reset
// ============================================================================

`timescale 1ns/1ps

module reset_xcheck_tb;

  // ==========================================================================
  // Timing
  // ==========================================================================

  // pll_a_clk has a 941 ps period, so its two phases are 470 ps and 471 ps.
  localparam realtime PLL_A_HIGH    = 0.470;
  localparam realtime PLL_A_LOW     = 0.471;
  localparam realtime PLL_B_HALF    = 0.625;
  localparam realtime RING_HALF     = 5.0;
  localparam realtime SCAN_HALF     = 5.0;

  localparam realtime POWER_UP_NS   = 100.0;
  localparam realtime PORT_RESET_NS = 32.0;
  localparam realtime START_NS      = 30.0;
  localparam int      SETTLE_EDGES  = 8;
  localparam int      CHECK_EDGES   = 256;
  localparam int      SLOTS         = 128;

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
  // Clocks
  // ==========================================================================

  initial begin
    pll_a_clk = 1'b0;
    forever begin
      #PLL_A_LOW  pll_a_clk = 1'b1;
      #PLL_A_HIGH pll_a_clk = 1'b0;
    end
  end

  initial begin
    pll_b_clk = 1'b0;
    forever #PLL_B_HALF pll_b_clk = ~pll_b_clk;
  end

  initial begin
    ring_clk = 1'b0;
    forever #RING_HALF ring_clk = ~ring_clk;
  end

  // scan_clk runs as well, so that a scan branch left open would show
  initial begin
    scan_clk = 1'b0;
    forever #SCAN_HALF scan_clk = ~scan_clk;
  end

  // ==========================================================================
  // Inputs held at known values
  // ==========================================================================

  initial begin
    if (!$value$plusargs("rate_sel=%b", rate_sel)) begin
      rate_sel = 1'b0;
    end
    fab_valid     = 1'b0;
    fab_flit      = {17{32'h5A3C_96E1}};
    ack_valid     = 8'h00;
    ack_data      = {8{32'hC3A5_0F1E}};
    ring_in_valid = 1'b0;
    ring_in_data  = 32'h0000_0000;
    ring_node_id  = 4'hA;
    scan_mode     = 1'b0;
    scan_en       = 1'b0;
    scan_in       = 9'h000;
  end

  // ==========================================================================
  // Output checks
  // ==========================================================================

  int errors = 0;

  task automatic check_known(input string when);
    if ($isunknown({fab_credit, fab_reset, eg_valid, eg_resend, eg_poison})) begin
      $error("%s: port control output unknown: fab_credit=%b fab_reset=%b eg_valid=%b eg_resend=%b eg_poison=%b",
             when, fab_credit, fab_reset, eg_valid, eg_resend, eg_poison);
      errors++;
    end
    if ($isunknown({port_clk_west, port_clk_east})) begin
      $error("%s: forwarded clock unknown: west=%b east=%b", when, port_clk_west, port_clk_east);
      errors++;
    end
    if (eg_valid !== 1'b0) begin
      $error("%s: eg_valid=%b with no traffic", when, eg_valid);
      errors++;
    end
    if ({eg_payload, eg_header, eg_mask, eg_seq, eg_crc, eg_resend, eg_poison} !== '0) begin
      $error("%s: egress outputs not 0 while eg_valid is 0 (header=%h mask=%b seq=%b crc=%h)",
             when, eg_header, eg_mask, eg_seq, eg_crc);
      errors++;
    end
  endtask

  task automatic check_ring(input string when);
    if ($isunknown(ring_out_valid)) begin
      $error("%s: ring_out_valid unknown", when);
      errors++;
    end
  endtask

  // The port side is sampled on the falling edge of the forwarded clock,
  // away from the registers' update.
  task automatic check_port_cycles(input string when, input int count);
    repeat (count) begin
      @(negedge port_clk_west);
      check_known(when);
    end
  endtask

  task automatic wait_port_clock(input string when);
    fork
      begin
        @(posedge port_clk_west);
      end
      begin
        #(START_NS);
        $error("%s: port_clk did not start within %0.1f ns", when, START_NS);
        errors++;
      end
    join_any
    disable fork;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int credit_cycle;

    // Power-up, all three resets together
    mux_rst_n  = 1'b0;
    port_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(POWER_UP_NS);
    mux_rst_n  = 1'b1;
    port_rst_n = 1'b1;
    ring_rst_n = 1'b1;

    wait_port_clock("power-up");
    repeat (SETTLE_EDGES) @(posedge port_clk_west);
    check_port_cycles("after power-up", CHECK_EDGES);
    if (fab_reset !== 1'b0) begin
      $error("fab_reset=%b long after the power-up reset", fab_reset);
      errors++;
    end

    // Port reset alone, clocks running
    @(negedge port_clk_west);
    port_rst_n = 1'b0;
    repeat (2) @(posedge port_clk_west);
    check_port_cycles("during port reset", 4);
    if (fab_reset !== 1'b1 || fab_credit !== 8'd0) begin
      $error("during port reset: fab_reset=%b fab_credit=%0d, expected 1 and 0", fab_reset, fab_credit);
      errors++;
    end
    #(PORT_RESET_NS);
    port_rst_n = 1'b1;

    // Initial credit in the first cycle after fab_reset falls
    credit_cycle = 0;
    while (fab_reset !== 1'b0 && credit_cycle < 16) begin
      @(negedge port_clk_west);
      check_known("leaving port reset");
      credit_cycle++;
    end
    if (fab_credit !== 8'(SLOTS)) begin
      $error("first cycle after fab_reset: fab_credit=%0d, expected %0d", fab_credit, SLOTS);
      errors++;
    end
    check_port_cycles("after port reset", CHECK_EDGES);

    if (errors == 0) begin
      $display("XCHECK PASS rate_sel=%b at %0t", rate_sel, $realtime);
    end else begin
      $display("XCHECK FAIL %0d errors", errors);
    end
    $finish;
  end

  // Ring output after the ring reset has been released
  initial begin
    #(POWER_UP_NS);
    repeat (4) @(posedge ring_clk);
    forever begin
      @(negedge ring_clk);
      check_ring("after ring reset");
    end
  end

  // Watchdog
  initial begin
    #(5us);
    $error("watchdog: the check did not finish");
    $finish;
  end

endmodule
