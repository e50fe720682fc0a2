// ============================================================================
// engine_walker_prob_cache.sv : node probabilities of one context set
// ============================================================================

module engine_walker_prob_cache (
    input  logic         clk,
    input  logic         test_scan_en,
    input  logic         load,
    input  logic [3:0]   load_row,
    input  logic [71:0]  load_data,
    output logic [863:0] entries
);

    // Each row of three contexts sits behind its own clock gate, so a reload
    // clocks 72 flops a cycle and the bank is idle between reloads.
    logic [11:0][71:0] rows;

    for (genvar row = 0; row < 12; row++) begin : g_row
        logic        gated_clk;
        logic [71:0] contexts;

        cdec_clock_gate u_gate (
            .clk         (clk),
            .enable      (load && load_row == 4'(row)),
            .test_enable (test_scan_en),
            .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk) begin
            contexts <= load_data;
        end

        assign rows[row] = contexts;
    end

    assign entries = rows;

endmodule
