// ============================================================================
// gate_bist_tb.sv : one memory BIST run of cdec_top from reset
// ============================================================================

`timescale 1ns/1ps

module gate_bist_tb;

  localparam integer ENGINES      = 6;
  localparam integer RESET_CYCLES = 16;
  localparam integer LINK_LIMIT   = 1000;
  localparam integer BIST_LIMIT   = 40000;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  reg                   core_clk     = 1'b0;
  reg                   core_rst_n   = 1'b0;
  wire [2:0]            axi_arid;
  wire [39:0]           axi_araddr;
  wire [7:0]            axi_arlen;
  wire [2:0]            axi_arsize;
  wire [1:0]            axi_arburst;
  wire                  axi_arvalid;
  reg                   axi_arready  = 1'b1;
  reg  [2:0]            axi_rid      = 3'd0;
  reg  [255:0]          axi_rdata    = 256'd0;
  reg  [1:0]            axi_rresp    = 2'd0;
  reg                   axi_rlast    = 1'b0;
  reg                   axi_rvalid   = 1'b0;
  wire                  axi_rready;
  reg  [31:0]           config_data  = 32'd0;
  reg                   config_valid = 1'b0;
  wire                  config_ready;
  wire [127:0]          count_data;
  wire                  count_valid;
  reg                   count_ready  = 1'b1;
  wire [64*ENGINES-1:0] coef_data;
  wire [ENGINES-1:0]    coef_valid;
  reg  [ENGINES-1:0]    coef_ready   = {ENGINES{1'b1}};
  reg                   test_mode    = 1'b0;
  reg                   test_scan_en = 1'b0;
  reg  [31:0]           test_scan_in = 32'd0;
  wire [31:0]           test_scan_out;

  cdec_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .axi_arid      (axi_arid),
    .axi_araddr    (axi_araddr),
    .axi_arlen     (axi_arlen),
    .axi_arsize    (axi_arsize),
    .axi_arburst   (axi_arburst),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_rid       (axi_rid),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .config_data   (config_data),
    .config_valid  (config_valid),
    .config_ready  (config_ready),
    .count_data    (count_data),
    .count_valid   (count_valid),
    .count_ready   (count_ready),
    .coef_data     (coef_data),
    .coef_valid    (coef_valid),
    .coef_ready    (coef_ready),
    .test_mode     (test_mode),
    .test_scan_en  (test_scan_en),
    .test_scan_in  (test_scan_in),
    .test_scan_out (test_scan_out)
  );

  always #0.625 core_clk = ~core_clk;

  // ==========================================================================
  // Run
  // ==========================================================================

  // Inputs change 10 ps after the rising edge. Outputs are sampled at the
  // falling edge, and a handshake seen there completes at the next rising
  // edge, because the inputs hold until then.
  integer cycle;
  integer accepted;
  reg     done;

  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    #0.01 core_rst_n = 1'b1;

    // BIST_START from the first cycle after reset
    config_data  = 32'h5000_0000;
    config_valid = 1'b1;
    accepted     = -1;
    for (cycle = 0; cycle < LINK_LIMIT && accepted < 0; cycle = cycle + 1) begin
      @(negedge core_clk);
      if (config_ready !== 1'b0 && config_ready !== 1'b1) begin
        $display("UNKNOWN config_ready cycle %0d", cycle);
      end
      if (config_ready === 1'b1) begin
        accepted = cycle;
      end
    end
    @(posedge core_clk);
    #0.01 config_valid = 1'b0;
    config_data = 32'd0;
    if (accepted < 0) begin
      $display("TIMEOUT BIST_START not accepted within %0d cycles of reset", LINK_LIMIT);
      done = 1'b1;
    end else begin
      $display("BIST_START accepted %0d cycles after reset", accepted + 1);
      done = 1'b0;
    end

    // Count stream until the BIST record
    for (cycle = 1; cycle <= BIST_LIMIT && !done; cycle = cycle + 1) begin
      @(negedge core_clk);
      if (count_valid !== 1'b0 && count_valid !== 1'b1) begin
        $display("UNKNOWN count_valid cycle %0d", cycle);
      end else if (count_valid === 1'b1 && count_data[127:124] === 4'd4) begin
        $display("BIST RECORD %h cycle %0d", count_data, cycle);
        $display("BIST MAP %b", count_data[88:0]);
        $display("BIST CYCLES %0d", cycle);
        done = 1'b1;
      end else if (count_valid === 1'b1) begin
        $display("RECORD %h cycle %0d", count_data, cycle);
      end
    end
    if (!done) begin
      $display("TIMEOUT no BIST record within %0d cycles", BIST_LIMIT);
    end
    $finish;
  end

endmodule
