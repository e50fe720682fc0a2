// ============================================================================
// top_count_merge.sv : count receive FIFOs, merge chain and root
// ============================================================================

module top_count_merge #(
    parameter int ENGINES = 6
) (
    input  logic                         clk,
    input  logic                         top_rst_n,
    input  logic [(ENGINES + 1) / 2-1:0] column_rst_n,
    input  logic                         test_scan_en,
    input  logic                         ports_open,

    input  logic [72*ENGINES-1:0]        engine_record,
    input  logic [ENGINES-1:0]           engine_valid,
    output logic [ENGINES-1:0]           engine_ready,

    input  logic                         bist_valid,
    input  logic [88:0]                  bist_record,
    output logic                         bist_ready,

    output logic [127:0]                 count_data,
    output logic                         count_valid,
    input  logic                         count_ready,

    output logic                         merge_done
);

    localparam int COLUMNS = (ENGINES + 1) / 2;

    // Three free entries cover the two records that follow a fall of ready
    // at the engine pin and the one written while it falls. Two more keep
    // the dump going for all but one cycle of the three-cycle restart.
    localparam int RECEIVE_DEPTH = 5;
    localparam int RECEIVE_SLACK = 3;

    // ------------------------------------------------------------------------
    // Receive FIFOs
    // ------------------------------------------------------------------------

    logic [71:0]        head_record [ENGINES];
    logic [ENGINES-1:0] head_valid;
    logic [ENGINES-1:0] head_ready;

    for (genvar engine = 0; engine < ENGINES; engine++) begin : g_receive
        top_stream_fifo #(
            .WIDTH (72),
            .DEPTH (RECEIVE_DEPTH),
            .SLACK (RECEIVE_SLACK)
        ) u_fifo (
            .clk          (clk),
            .rst_n        (column_rst_n[engine / 2]),
            .test_scan_en (test_scan_en),
            .write_valid  (engine_valid[engine]),
            .write_data   (engine_record[72 * engine +: 72]),
            .write_ready  (engine_ready[engine]),
            .read_valid   (head_valid[engine]),
            .read_data    (head_record[engine]),
            .read_ready   (head_ready[engine])
        );
    end

    // ------------------------------------------------------------------------
    // Column nodes
    // ------------------------------------------------------------------------

    // Node c takes the chain from node c+1 on its east side. The east end
    // sees a COUNT record of zeros that is always present, and a column
    // without a north engine sees the same on its north side. Both copy the
    // south head's context, so that the nodes' context check holds.
    logic [97:0]        chain_record [COLUMNS + 1];
    logic [COLUMNS:0]   chain_valid;

    // The east end's ready has no source to stop.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [COLUMNS:0]   chain_ready;
    /* verilator lint_on UNUSEDSIGNAL */

    assign chain_valid[COLUMNS]  = 1'b1;
    assign chain_record[COLUMNS] = {2'd1, 3'd0, head_record[2 * (COLUMNS - 1)][69:60], 83'd0};

    for (genvar column = 0; column < COLUMNS; column++) begin : g_column
        localparam int SOUTH = 2 * column;
        localparam int NORTH = 2 * column + 1;

        logic        north_valid;
        logic [71:0] north_record;
        logic        north_ready;

        if (NORTH < ENGINES) begin : g_north
            assign north_valid        = head_valid[NORTH];
            assign north_record       = head_record[NORTH];
            assign head_ready[NORTH]  = north_ready;
        end else begin : g_no_north
            assign north_valid  = 1'b1;
            assign north_record = {2'd0, head_record[SOUTH][69:60], 60'd0};
        end

        top_merge_node #(
            .SOUTH_ENGINE (SOUTH),
            .NORTH_ENGINE (NORTH)
        ) u_node (
            .clk          (clk),
            .rst_n        (column_rst_n[column]),
            .test_scan_en (test_scan_en),
            .south_valid  (head_valid[SOUTH]),
            .south_record (head_record[SOUTH]),
            .south_ready  (head_ready[SOUTH]),
            .north_valid  (north_valid),
            .north_record (north_record),
            .north_ready  (north_ready),
            .east_valid   (chain_valid[column + 1]),
            .east_record  (chain_record[column + 1]),
            .east_ready   (chain_ready[column + 1]),
            .west_valid   (chain_valid[column]),
            .west_record  (chain_record[column]),
            .west_ready   (chain_ready[column])
        );
    end

    // ------------------------------------------------------------------------
    // Root
    // ------------------------------------------------------------------------

    // The chain goes ahead of the BIST record. count_ready only steps the
    // root buffer, whose own ready is a flop.
    logic         root_ready;
    logic         root_write;
    logic [127:0] root_record;
    logic         root_pop;
    logic         root_count;

    assign chain_ready[0] = root_ready;
    assign bist_ready     = root_ready && !chain_valid[0];
    assign root_write     = root_ready && (chain_valid[0] || bist_valid);
    assign root_record    = chain_valid[0]
                          ? {2'b00, chain_record[0][97:96], 9'd0, chain_record[0][95:93], 6'd0,
                             chain_record[0][92:83], 13'd0, chain_record[0][82:0]}
                          : {4'd4, 35'd0, bist_record};

    top_stream_fifo #(
        .WIDTH (128),
        .DEPTH (2),
        .SLACK (1)
    ) u_root (
        .clk          (clk),
        .rst_n        (top_rst_n),
        .test_scan_en (test_scan_en),
        .write_valid  (root_write),
        .write_data   (root_record),
        .write_ready  (root_ready),
        .read_valid   (count_valid),
        .read_data    (count_data),
        .read_ready   (root_pop)
    );

    assign root_pop   = count_ready && ports_open;
    assign root_count = count_valid && root_pop && count_data[127:124] == 4'd1;

    // ------------------------------------------------------------------------
    // Merge end
    // ------------------------------------------------------------------------

    logic [9:0] counted_q;

    always_ff @(posedge clk) begin
        if (!top_rst_n) begin
            counted_q  <= '0;
            merge_done <= 1'b0;
        end else begin
            merge_done <= root_count && counted_q == 10'd575;
            if (root_count) begin
                counted_q <= (counted_q == 10'd575) ? 10'd0 : counted_q + 10'd1;
            end
        end
    end

endmodule
