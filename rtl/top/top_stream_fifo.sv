// ============================================================================
// top_stream_fifo.sv : receive FIFO with a registered ready
// ============================================================================

module top_stream_fifo #(
    parameter int WIDTH = 64,
    parameter int DEPTH = 4,
    parameter int SLACK = 3
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_scan_en,
    input  logic             write_valid,
    input  logic [WIDTH-1:0] write_data,
    output logic             write_ready,
    output logic             read_valid,
    output logic [WIDTH-1:0] read_data,
    input  logic             read_ready
);

    localparam int POINTER_BITS = (DEPTH > 4) ? 3 : (DEPTH > 2) ? 2 : 1;
    localparam int COUNT_BITS   = POINTER_BITS + 1;

    logic [WIDTH-1:0]        storage [DEPTH];
    logic [POINTER_BITS-1:0] write_pointer;
    logic [POINTER_BITS-1:0] read_pointer;
    logic [COUNT_BITS-1:0]   fill;
    logic [COUNT_BITS-1:0]   fill_next;
    logic                    not_empty_q;
    logic                    ready_q;
    logic                    pop;

    // ------------------------------------------------------------------------
    // Pointers and fill level
    // ------------------------------------------------------------------------

    // A write is taken whenever write_valid is high. The writer keeps to
    // write_ready, which is raised only while SLACK entries are free, to
    // cover the writes already on their way when it falls.
    assign pop       = not_empty_q & read_ready;
    assign fill_next = fill + COUNT_BITS'(write_valid) - COUNT_BITS'(pop);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer  <= '0;
            fill          <= '0;
            not_empty_q   <= 1'b0;
            ready_q       <= 1'b0;
        end else begin
            assert (!(write_valid && fill == COUNT_BITS'(DEPTH)));
            if (write_valid) begin
                write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
            end
            if (pop) begin
                read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
            end
            fill        <= fill_next;
            not_empty_q <= fill_next != '0;
            ready_q     <= fill_next <= COUNT_BITS'(DEPTH - SLACK);
        end
    end

    // ------------------------------------------------------------------------
    // Storage
    // ------------------------------------------------------------------------

    // Each entry loads through its own clock gate instead of a hold mux on
    // every bit.
    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
        logic             entry_clock;
        logic [WIDTH-1:0] entry_q;

        cdec_clock_gate u_gate (
            .clk         (clk),
            .enable      (write_valid && write_pointer == POINTER_BITS'(entry)),
            .test_enable (test_scan_en),
            .gated_clk   (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            entry_q <= write_data;
        end

        assign storage[entry] = entry_q;
    end

    assign read_data   = storage[read_pointer];
    assign read_valid  = not_empty_q;
    assign write_ready = ready_q;

endmodule
