// ============================================================================
// scan_shift_tb.sv : shift test of every scan chain
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int  CHAINS    = 8;
  localparam int  PATTERN   = 96;
  localparam real PERIOD_NS = 10.0;

  logic         clk;
  logic         pclk;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic [79:0]  ui_center;
  logic [7:0]   ui_decision;
  logic [7:0]   ui_valid;
  logic [31:0]  ui_phase;
  logic [63:0]  cap_data;
  logic         cap_valid;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;

  usedom_cdr dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .pclk        (pclk),
    .presetn     (1'b1),
    .adc_data    (128'h0),
    .adc_valid   (1'b0),
    .ui_center   (ui_center),
    .ui_decision (ui_decision),
    .ui_valid    (ui_valid),
    .ui_phase    (ui_phase),
    .cap_data    (cap_data),
    .cap_valid   (cap_valid),
    .cap_ready   (1'b0),
    .trig_event  (1'b0),
    .trig_run    (1'b0),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .apb_addr    (16'h0),
    .apb_sel     (1'b0),
    .apb_enable  (1'b0),
    .apb_write   (1'b0),
    .apb_wdata   (32'h0),
    .apb_rdata   (apb_rdata),
    .apb_ready   (apb_ready),
    .apb_slverr  (apb_slverr)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  // Both clocks shift at the scan period, in phase.
  initial begin
    clk  = 1'b0;
    pclk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      clk  = ~clk;
      pclk = ~pclk;
    end
  end

  // --------------------------------------------------------------------------
  // Chains from the layout
  // --------------------------------------------------------------------------
  int length [CHAINS];
  bit invert [CHAINS];
  int longest;

  initial begin
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", k), length[k]))
        $fatal(1, "no length given for chain %0d", k);
      if (!$value$plusargs($sformatf("chain%0d_invert=%%d", k), invert[k]))
        $fatal(1, "no polarity given for chain %0d", k);
      if (length[k] > longest)
        longest = length[k];
    end
  end

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------
  // Bit j of each chain's pattern is driven ahead of rising edge j and must
  // leave scan_out right after edge j + length - 1, inverted where the chain
  // holds an odd number of inversions. Outputs are judged only once a chain
  // has been flushed, since the flip-flops start unknown.
  logic [31:0] lfsr [CHAINS];
  bit          sent [CHAINS][$];
  int          checked [CHAINS];
  int          wrong [CHAINS];
  int          edges;

  function automatic logic [31:0] next_state(input logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  initial begin
    bit expected;
    int failures;

    for (int k = 0; k < CHAINS; k++) begin
      lfsr[k]    = 32'h1234_5677 + 32'h0101_0101 * k;
      checked[k] = 0;
      wrong[k]   = 0;
    end
    scan_in = '0;
    edges   = 0;

    #(PERIOD_NS / 4.0);
    while (edges < longest + PATTERN) begin
      for (int k = 0; k < CHAINS; k++) begin
        lfsr[k]    = next_state(lfsr[k]);
        scan_in[k] = lfsr[k][0];
        sent[k].push_back(lfsr[k][0]);
      end
      @(posedge clk);
      edges++;
      #(PERIOD_NS / 4.0);
      for (int k = 0; k < CHAINS; k++) begin
        if (edges >= length[k] && checked[k] < PATTERN) begin
          expected = sent[k].pop_front() ^ invert[k];
          checked[k]++;
          if (scan_out[k] !== expected) begin
            wrong[k]++;
            if (wrong[k] <= 4)
              $display("chain %0d, edge %0d: scan_out %b, expected %b", k, edges, scan_out[k],
                       expected);
          end
        end
      end
    end

    // Report
    failures = 0;
    $display("chain  length  polarity  bits checked  wrong");
    for (int k = 0; k < CHAINS; k++) begin
      $display("%5d  %6d  %8s  %12d  %5d", k, length[k], invert[k] ? "inverted" : "true",
               checked[k], wrong[k]);
      if (wrong[k] > 0 || checked[k] != PATTERN)
        failures++;
    end
    if (failures > 0)
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    else
      $display("SCAN SHIFT PASS: %0d chains, %0d flip-flops", CHAINS, length.sum());
    $finish;
  end

endmodule
