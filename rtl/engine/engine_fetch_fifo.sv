// ============================================================================
// engine_fetch_fifo.sv : 16-word bitstream FIFO with burst requests
// ============================================================================

module engine_fetch_fifo (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_scan_en,
    input  logic [63:0] fetch_data,
    input  logic        fetch_valid,
    input  logic        fetch_last,
    input  logic        fetch_error,
    output logic        fetch_request,
    input  logic        tile_active,
    input  logic        flush,
    output logic [63:0] word,
    output logic        word_last,
    output logic        word_error,
    output logic        word_valid,
    input  logic        word_pop
);

    localparam int DEPTH = 16;
    localparam int BURST = 8;

    // ------------------------------------------------------------------------
    // Pin registers
    // ------------------------------------------------------------------------

    logic        arrival_valid;
    logic [63:0] arrival_data;
    logic        arrival_last;
    logic        arrival_error;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            arrival_valid <= 1'b0;
        end else begin
            arrival_valid <= fetch_valid;
        end
    end

    always_ff @(posedge clk) begin
        arrival_data  <= fetch_data;
        arrival_last  <= fetch_last;
        arrival_error <= fetch_error;
    end

    // ------------------------------------------------------------------------
    // Word storage
    // ------------------------------------------------------------------------

    logic [65:0] entries [0:DEPTH-1];
    logic [3:0]  write_pointer;
    logic [3:0]  read_pointer;
    logic [4:0]  count;
    logic [4:0]  promised;
    logic        ended;
    logic        push;

    // Words that arrive outside a tile belong to a tile that has ended and
    // are dropped here.
    assign push = arrival_valid & tile_active;

    // Each entry is clocked only in the cycle it is written, which replaces
    // the hold mux in front of every stored bit.
    for (genvar index = 0; index < DEPTH; index++) begin : g_entry
        logic        gated_clk;
        logic [65:0] stored;

        cdec_clock_gate u_gate (
            .clk         (clk),
            .enable      (push && write_pointer == 4'(index)),
            .test_enable (test_scan_en),
            .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk) begin
            stored <= {arrival_error, arrival_last, arrival_data};
        end

        assign entries[index] = stored;
    end

    always_ff @(posedge clk) begin
        if (!rst_n || flush) begin
            write_pointer <= '0;
            read_pointer  <= '0;
            count         <= '0;
            ended         <= 1'b0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 4'd1;
            end
            if (word_pop) begin
                read_pointer <= read_pointer + 4'd1;
            end
            count <= count + 5'(push) - 5'(word_pop);
            if (push && (arrival_last || arrival_error)) begin
                ended <= 1'b1;
            end
        end
    end

    assign word       = entries[read_pointer][63:0];
    assign word_last  = entries[read_pointer][64];
    assign word_error = entries[read_pointer][65];
    assign word_valid = count != 5'd0;

    // ------------------------------------------------------------------------
    // Burst requests
    // ------------------------------------------------------------------------

    logic request;

    assign request = tile_active & ~ended & (6'(count) + 6'(promised) <= 6'(BURST));

    always_ff @(posedge clk) begin
        if (!rst_n || flush) begin
            promised      <= '0;
            fetch_request <= 1'b0;
        end else begin
            promised      <= promised + (request ? 5'(BURST) : 5'd0) - 5'(push);
            fetch_request <= request;
        end
    end

endmodule
