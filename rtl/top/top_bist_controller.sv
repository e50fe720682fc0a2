// ============================================================================
// top_bist_controller.sv : March C- sequencer for all engine macros
// ============================================================================

module top_bist_controller #(
    parameter int ENGINES = 6
) (
    input  logic                  clk,
    input  logic                  rst_n,

    input  logic                  start,
    output logic                  running,

    output logic [15:0]           bist_command,
    input  logic [ENGINES-1:0]    done_returned,
    input  logic [11*ENGINES-1:0] fail_returned,

    output logic                  record_valid,
    output logic [88:0]           record_data,
    input  logic                  record_ready
);

    typedef enum logic [2:0] {
        IDLE,
        MARCH,
        FINISH,
        WAIT_DONE,
        REPORT
    } state_t;

    state_t     state;
    logic [2:0] element_q;
    logic [7:0] address_q;
    logic       second_q;
    logic       all_done_q;
    logic       settled_q;

    // ------------------------------------------------------------------------
    // March elements
    // ------------------------------------------------------------------------

    // Element 0 writes 0, elements 1 to 4 read then write each address, and
    // element 5 reads 0. Elements 3 and 4 run from the top address down.
    logic two_operations;
    logic descending;
    logic read_operation;
    logic data_bit;
    logic element_end;

    assign two_operations = element_q != 3'd0 && element_q != 3'd5;
    assign descending     = element_q == 3'd3 || element_q == 3'd4;
    assign read_operation = element_q == 3'd5 || (two_operations && !second_q);
    assign data_bit       = read_operation ? (element_q == 3'd2 || element_q == 3'd4)
                                           : (element_q == 3'd1 || element_q == 3'd3);
    assign element_end    = (descending ? address_q == 8'h00 : address_q == 8'hFF)
                         && (!two_operations || second_q);

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state        <= IDLE;
            element_q    <= '0;
            address_q    <= '0;
            second_q     <= 1'b0;
            bist_command <= '0;
            record_valid <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (start) begin
                        state     <= MARCH;
                        element_q <= 3'd0;
                        address_q <= 8'h00;
                        second_q  <= 1'b0;
                    end
                end

                MARCH: begin
                    bist_command <= {2'b00, 1'b0, read_operation, data_bit, address_q,
                                     !read_operation, 1'b1, 1'b1};
                    if (two_operations && !second_q) begin
                        second_q <= 1'b1;
                    end else begin
                        second_q <= 1'b0;
                        if (element_end) begin
                            element_q <= element_q + 3'd1;
                            address_q <= (element_q == 3'd2 || element_q == 3'd3) ? 8'hFF : 8'h00;
                            if (element_q == 3'd5) begin
                                state <= FINISH;
                            end
                        end else if (descending) begin
                            address_q <= address_q - 8'd1;
                        end else begin
                            address_q <= address_q + 8'd1;
                        end
                    end
                end

                FINISH: begin
                    bist_command <= 16'h2001;
                    state        <= WAIT_DONE;
                end

                WAIT_DONE: begin
                    bist_command <= 16'h0001;
                    if (settled_q) begin
                        state        <= REPORT;
                        record_valid <= 1'b1;
                    end
                end

                REPORT: begin
                    if (record_ready) begin
                        record_valid <= 1'b0;
                        bist_command <= '0;
                        state        <= IDLE;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    assign running = state != IDLE;

    // ------------------------------------------------------------------------
    // Result
    // ------------------------------------------------------------------------

    // The fail map is taken two cycles after the last bist_done arrives, which
    // leaves a cycle of margin between the engines' done and fail flops.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            all_done_q <= 1'b0;
            settled_q  <= 1'b0;
        end else begin
            all_done_q <= state == WAIT_DONE && (&done_returned);
            settled_q  <= all_done_q;
        end
    end

    always_ff @(posedge clk) begin
        if (state == WAIT_DONE && settled_q) begin
            record_data <= {fail_returned == '0, 88'(fail_returned)};
        end
    end

endmodule
