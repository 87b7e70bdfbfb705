// ============================================================================
// reset_x_tb.sv : control outputs known after reset, from X
// ============================================================================

`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CLK_NS  = 0.909;
  localparam real PCLK_NS = 10.0;

  logic         clk;
  logic         rst_n;
  logic         pclk;
  logic         presetn;
  logic [79:0]  ui_center;
  logic [7:0]   ui_decision;
  logic [7:0]   ui_valid;
  logic [31:0]  ui_phase;
  logic [63:0]  cap_data;
  logic         cap_valid;
  logic [7:0]   scan_out;
  logic [15:0]  apb_addr;
  logic         apb_sel;
  logic         apb_enable;
  logic         apb_write;
  logic [31:0]  apb_wdata;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;

  usedom_cdr dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .adc_data    (128'h0),
    .adc_valid   (1'b0),
    .ui_center   (ui_center),
    .ui_decision (ui_decision),
    .ui_valid    (ui_valid),
    .ui_phase    (ui_phase),
    .cap_data    (cap_data),
    .cap_valid   (cap_valid),
    .cap_ready   (1'b1),
    .trig_event  (1'b0),
    .trig_run    (1'b0),
    .scan_en     (1'b0),
    .scan_in     (8'h0),
    .scan_out    (scan_out),
    .apb_addr    (apb_addr),
    .apb_sel     (apb_sel),
    .apb_enable  (apb_enable),
    .apb_write   (apb_write),
    .apb_wdata   (apb_wdata),
    .apb_rdata   (apb_rdata),
    .apb_ready   (apb_ready),
    .apb_slverr  (apb_slverr)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  initial begin
    clk = 1'b0;
    forever #(CLK_NS / 2.0) clk = ~clk;
  end

  // Offset, so that no pclk edge meets a clk edge
  initial begin
    pclk = 1'b0;
    #(0.37);
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

  // --------------------------------------------------------------------------
  // Unknown control outputs
  // --------------------------------------------------------------------------
  bit checking;
  int samples;
  int unknown;

  task automatic judge(input string edge_name);
    if (!checking)
      return;
    samples++;
    if ($isunknown({ui_valid, cap_valid, apb_ready, apb_slverr})) begin
      unknown++;
      if (unknown <= 8)
        $display("%0.2f ns (%s): ui_valid %b cap_valid %b apb_ready %b apb_slverr %b", $realtime,
                 edge_name, ui_valid, cap_valid, apb_ready, apb_slverr);
    end
  endtask

  always @(negedge clk)
    judge("clk");

  always @(negedge pclk)
    judge("pclk");

  // --------------------------------------------------------------------------
  // APB
  // --------------------------------------------------------------------------
  int errors;

  task automatic apb_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                              input bit expect_error, input string label);
    int waits;
    @(negedge pclk);
    apb_sel    = 1'b1;
    apb_enable = 1'b0;
    apb_write  = write;
    apb_addr   = address;
    apb_wdata  = data;
    @(negedge pclk);
    apb_enable = 1'b1;
    waits = 0;
    while (apb_ready !== 1'b1 && waits < 64) begin
      @(negedge pclk);
      waits++;
    end
    if (apb_ready !== 1'b1) begin
      errors++;
      $display("%s: no apb_ready after %0d cycles", label, waits);
    end else if (apb_slverr !== expect_error) begin
      errors++;
      $display("%s: apb_slverr %b, expected %b", label, apb_slverr, expect_error);
    end
    @(negedge pclk);
    apb_sel    = 1'b0;
    apb_enable = 1'b0;
    apb_write  = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    rst_n      = 1'b0;
    presetn    = 1'b0;
    apb_addr   = '0;
    apb_sel    = 1'b0;
    apb_enable = 1'b0;
    apb_write  = 1'b0;
    apb_wdata  = '0;
    checking   = 1'b0;
    samples    = 0;
    unknown    = 0;
    errors     = 0;

    // Both resets held low. The core reset acts from the third clk edge,
    // and the APB reset passes its two-flop synchronizer by the third pclk edge.
    repeat (6) @(posedge pclk);
    checking = 1'b1;
    repeat (2) @(negedge pclk);
    presetn = 1'b1;
    repeat (30) @(negedge clk);
    rst_n = 1'b1;
    repeat (6) @(negedge pclk);

    // Transfers after both resets
    apb_transfer(1'b0, 16'h0000, 32'h0, 1'b0, "ID read");
    apb_transfer(1'b1, 16'h0014, 32'h40, 1'b0, "CAPTURE_CFG write");
    apb_transfer(1'b0, 16'h0100, 32'h0, 1'b1, "unmapped read");

    // Core reset alone, with a transfer inside it
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge pclk);
    apb_transfer(1'b0, 16'h0000, 32'h0, 1'b1, "ID read in core reset");
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge pclk);
    apb_transfer(1'b0, 16'h0018, 32'h0, 1'b0, "STATUS read after core reset");

    // APB reset alone
    @(negedge pclk);
    presetn = 1'b0;
    repeat (5) @(negedge pclk);
    presetn = 1'b1;
    repeat (2) @(negedge pclk);
    apb_transfer(1'b0, 16'h0000, 32'h0, 1'b0, "ID read after APB reset");
    repeat (4) @(negedge pclk);

    // Report
    $display("%0d samples of ui_valid, cap_valid, apb_ready and apb_slverr, %0d unknown; %0d transfer errors",
             samples, unknown, errors);
    if (unknown > 0 || errors > 0)
      $error("RESET X FAIL");
    else
      $display("RESET X PASS");
    $finish;
  end

endmodule
