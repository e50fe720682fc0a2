// ============================================================================
// top_reset_sync.sv : reset synchronizer and registered reset tree
// ============================================================================

module top_reset_sync #(
    parameter int ENGINES = 6
) (
    input  logic                         clk,
    input  logic                         core_rst_n,
    input  logic                         test_mode,
    output logic                         top_rst_n,
    output logic [(ENGINES + 1) / 2-1:0] column_rst_n,
    output logic [ENGINES-1:0]           engine_rst_n
);

    localparam int COLUMNS = (ENGINES + 1) / 2;

    // ------------------------------------------------------------------------
    // Synchronizer
    // ------------------------------------------------------------------------

    logic sync_first;
    logic sync_second;
    logic reset_source;

    always_ff @(posedge clk) begin
        sync_first  <= core_rst_n;
        sync_second <= sync_first;
    end

    // Scan drives the tree straight from the pin so that reset is controllable
    // in test mode.
    assign reset_source = test_mode ? core_rst_n : sync_second;

    // ------------------------------------------------------------------------
    // Reset tree
    // ------------------------------------------------------------------------

    // Three stages (root, branch, leaf), so every leaf leaves reset in the
    // same cycle. None of these flops has a reset of its own.
    logic                root_q;
    logic                top_branch_q;
    logic [COLUMNS-1:0]  column_branch_q;

    always_ff @(posedge clk) begin
        root_q       <= reset_source;
        top_branch_q <= root_q;
        top_rst_n    <= top_branch_q;
    end

    for (genvar column = 0; column < COLUMNS; column++) begin : g_column
        always_ff @(posedge clk) begin
            column_branch_q[column] <= root_q;
            column_rst_n[column]    <= column_branch_q[column];
        end
    end

    for (genvar engine = 0; engine < ENGINES; engine++) begin : g_engine
        always_ff @(posedge clk) begin
            engine_rst_n[engine] <= column_branch_q[engine / 2];
        end
    end

endmodule
