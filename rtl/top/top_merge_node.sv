// ============================================================================
// top_merge_node.sv : count merge node of one engine column
// ============================================================================

module top_merge_node #(
    parameter int SOUTH_ENGINE = 0,
    parameter int NORTH_ENGINE = 1
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_scan_en,

    input  logic        south_valid,
    input  logic [71:0] south_record,
    output logic        south_ready,

    input  logic        north_valid,
    input  logic [71:0] north_record,
    output logic        north_ready,

    input  logic        east_valid,
    input  logic [97:0] east_record,
    output logic        east_ready,

    output logic        west_valid,
    output logic [97:0] west_record,
    input  logic        west_ready
);

    // Chain record: [97:96] code (1 COUNT, 2 SPILL, 3 TILE_ERROR),
    // [95:93] engine, [92:83] context, [82:80] kind, [79:0] payload.
    localparam logic [1:0] CODE_COUNT = 2'd1;
    localparam logic [1:0] KIND_COUNT = 2'd0;

    // ------------------------------------------------------------------------
    // Head classification
    // ------------------------------------------------------------------------

    logic south_count;
    logic north_count;
    logic east_count;
    logic south_other;
    logic north_other;
    logic east_other;

    assign south_count = south_valid && south_record[71:70] == KIND_COUNT;
    assign north_count = north_valid && north_record[71:70] == KIND_COUNT;
    assign east_count  = east_valid && east_record[97:96] == CODE_COUNT;
    assign south_other = south_valid && !south_count;
    assign north_other = north_valid && !north_count;
    assign east_other  = east_valid && !east_count;

    // ------------------------------------------------------------------------
    // Selection
    // ------------------------------------------------------------------------

    // Spill and error records go first, the east one ahead of the local
    // ones. A COUNT record waits until the other two inputs have the same
    // context at their heads, which the dump order guarantees.
    logic take_east;
    logic take_south;
    logic take_north;
    logic take_sum;
    logic output_ready;

    assign take_east  = east_other;
    assign take_south = !east_other && south_other;
    assign take_north = !east_other && !south_other && north_other;
    assign take_sum   = !east_other && !south_other && !north_other && south_count && north_count && east_count;

    assign east_ready  = output_ready && (take_east || take_sum);
    assign south_ready = output_ready && (take_south || take_sum);
    assign north_ready = output_ready && (take_north || take_sum);

    // ------------------------------------------------------------------------
    // Record forming
    // ------------------------------------------------------------------------

    logic [79:0] sums;
    logic [97:0] south_widened;
    logic [97:0] north_widened;
    logic [97:0] output_record;

    for (genvar kind = 0; kind < 5; kind++) begin : g_sum
        assign sums[16 * kind +: 16] = 16'(south_record[12 * kind +: 12]) + 16'(north_record[12 * kind +: 12])
                                     + east_record[16 * kind +: 16];
    end

    // Spill records keep context, kind and value, error records their status
    // and tag. Both gain the engine index.
    function automatic logic [97:0] widen(input logic [11:0] head, input logic [17:0] tail, input logic [2:0] engine);
        if (head[11:10] == 2'd1) begin
            widen = {2'd2, engine, head[9:0], tail[14:12], 68'd0, tail[11:0]};
        end else begin
            widen = {2'd3, engine, 10'd0, 3'd0, 62'd0, tail};
        end
    endfunction

    assign south_widened = widen(south_record[71:60], south_record[17:0], 3'(SOUTH_ENGINE));
    assign north_widened = widen(north_record[71:60], north_record[17:0], 3'(NORTH_ENGINE));

    always_comb begin
        if (take_east) begin
            output_record = east_record;
        end else if (take_south) begin
            output_record = south_widened;
        end else if (take_north) begin
            output_record = north_widened;
        end else begin
            output_record = {CODE_COUNT, 3'd0, south_record[69:60], 3'd0, sums};
        end
    end

    always_ff @(posedge clk) begin
        if (rst_n && take_sum) begin
            assert (south_record[69:60] == north_record[69:60] && south_record[69:60] == east_record[92:83]);
        end
    end

    // ------------------------------------------------------------------------
    // Output buffer
    // ------------------------------------------------------------------------

    top_stream_fifo #(
        .WIDTH (98),
        .DEPTH (2),
        .SLACK (1)
    ) u_output (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_scan_en (test_scan_en),
        .write_valid  (output_ready && (take_east || take_south || take_north || take_sum)),
        .write_data   (output_record),
        .write_ready  (output_ready),
        .read_valid   (west_valid),
        .read_data    (west_record),
        .read_ready   (west_ready)
    );

endmodule
