// ============================================================================
// top_spine_stage.sv : register stages along the spine
// ============================================================================

module top_spine_stage #(
    parameter int WIDTH  = 1,
    parameter int STAGES = 1
) (
    input  logic             clk,
    input  logic [WIDTH-1:0] data_in,
    output logic [WIDTH-1:0] data_out
);

    // No reset: every source of these stages is reset, and the minimum reset
    // time of 16 cycles flushes them before the reset ends.
    logic [WIDTH-1:0] stage_q [STAGES];

    always_ff @(posedge clk) begin
        stage_q[0] <= data_in;
        for (int stage = 1; stage < STAGES; stage++) begin
            stage_q[stage] <= stage_q[stage - 1];
        end
    end

    assign data_out = stage_q[STAGES - 1];

endmodule
