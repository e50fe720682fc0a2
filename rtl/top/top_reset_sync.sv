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

    // Three stages (root, branch, leaf) to the top's own units and to the
    // columns' units, so all of them leave reset in the same cycle. None of
    // these flops has a reset of its own.
    logic                root_q;
    logic                top_branch_q;
    logic [COLUMNS-1:0]  column_branch_q;
    logic [COLUMNS-1:0]  engine_branch;

    always_ff @(posedge clk) begin
        root_q       <= reset_source;
        top_branch_q <= root_q;
        top_rst_n    <= top_branch_q;
    end

    // A configuration write reaches column c after c + 1 spine stages, so
    // the engines of column c take their reset c stages later than those of
    // column 0. A write that completed at the port before the pin fell then
    // reaches every engine ahead of its reset.
    for (genvar column = 0; column < COLUMNS; column++) begin : g_column
        always_ff @(posedge clk) begin
            column_branch_q[column] <= root_q;
            column_rst_n[column]    <= column_branch_q[column];
        end

        if (column == 0) begin : g_direct
            assign engine_branch[column] = column_branch_q[column];
        end else begin : g_delay
            logic [column-1:0] delay_q;

            always_ff @(posedge clk) begin
                delay_q[0] <= column_branch_q[column];
                for (int stage = 1; stage < column; stage++) begin
                    delay_q[stage] <= delay_q[stage - 1];
                end
            end

            assign engine_branch[column] = delay_q[column - 1];
        end
    end

    for (genvar engine = 0; engine < ENGINES; engine++) begin : g_engine
        always_ff @(posedge clk) begin
            engine_rst_n[engine] <= engine_branch[engine / 2];
        end
    end

endmodule
