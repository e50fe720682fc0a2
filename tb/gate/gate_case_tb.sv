// ============================================================================
// gate_case_tb.sv : top testbench with a BIST record monitor
// ============================================================================

`timescale 1ns/1ps

module gate_case_tb;

  cdec_top_tb bench ();

  // Sampled at the falling edge, ahead of the testbench's own check at the
  // rising edge, which ends the run on a wrong record
  always @(negedge bench.core_clk) begin
    if (bench.core_rst_n && bench.count_valid && bench.count_ready && bench.count_data[127:124] == 4'd4) begin
      $display("BIST RECORD %h cycle %0d", bench.count_data, bench.cycle);
    end
  end

endmodule
