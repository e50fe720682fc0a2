// ============================================================================
// engine_bist_collar.sv : BIST collar, one gate per macro input pin
// ============================================================================

module engine_bist_collar #(
    parameter int WIDTH         = 64,
    parameter int ADDRESS_WIDTH = 7,
    parameter bit SINGLE_PORT   = 1'b0,
    localparam int PINS         = SINGLE_PORT ? 2 + ADDRESS_WIDTH + WIDTH
                                              : 2 + 2 * ADDRESS_WIDTH + 2 * WIDTH
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_mode,
    input  logic [15:0]      bist_command,
    output logic             bist_fail,
    input  logic [PINS-1:0]  functional_pins,
    output logic [PINS-1:0]  macro_pins,
    input  logic [WIDTH-1:0] read_data
);

    localparam int DEPTH = 1 << ADDRESS_WIDTH;

    // ------------------------------------------------------------------------
    // Command fields
    // ------------------------------------------------------------------------

    logic                     command_active;
    logic                     command_valid;
    logic                     command_write;
    logic [7:0]               command_address;
    logic                     command_data;
    logic                     command_compare;
    logic                     command_in_depth;

    assign command_active   = bist_command[0];
    assign command_valid    = bist_command[1];
    assign command_write    = bist_command[2];
    assign command_address  = bist_command[10:3];
    assign command_data     = bist_command[11];
    assign command_compare  = bist_command[12];
    assign command_in_depth = {1'b0, command_address} < 9'(DEPTH);

    // ------------------------------------------------------------------------
    // Local command stage
    // ------------------------------------------------------------------------

    logic                     bist_select;
    logic                     bist_valid;
    logic                     bist_write;
    logic [ADDRESS_WIDTH-1:0] bist_address;
    logic                     bist_data;
    logic                     compare_issue;
    logic                     compare_check;
    logic                     compare_expected;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bist_select   <= 1'b0;
            bist_valid    <= 1'b0;
            compare_issue <= 1'b0;
            compare_check <= 1'b0;
        end else begin
            bist_select   <= command_active;
            bist_valid    <= command_valid & command_in_depth;
            compare_issue <= command_active & command_valid & command_in_depth
                           & ~command_write & command_compare;
            compare_check <= compare_issue;
        end
    end

    always_ff @(posedge clk) begin
        bist_write       <= command_write;
        bist_address     <= command_address[ADDRESS_WIDTH-1:0];
        bist_data        <= command_data;
        compare_expected <= bist_data;
    end

    // ------------------------------------------------------------------------
    // BIST side of every pin
    // ------------------------------------------------------------------------

    // A two-port macro gets its read and write enables from one valid and
    // one write flop, so they are never high together, not even from the
    // state that scan or power-up leaves.
    logic [PINS-1:0] bist_pins;

    if (SINGLE_PORT) begin : g_single_port
        assign bist_pins = {{WIDTH{bist_data}}, bist_address, bist_write, bist_valid};
    end else begin : g_two_port
        assign bist_pins = {{WIDTH{1'b1}}, {WIDTH{bist_data}}, bist_address, bist_address,
                            bist_valid & bist_write, bist_valid & ~bist_write};
    end

    // ------------------------------------------------------------------------
    // Pin gates
    // ------------------------------------------------------------------------

    // Both selects are low in test mode, so scan shifting never enables the
    // macro. The selects are built once, off the pin paths, and each macro
    // pin sees a single AND-OR gate.
    logic functional_gate;
    logic bist_gate;

    assign functional_gate = ~bist_select & ~test_mode;
    assign bist_gate       = bist_select & ~test_mode;
    assign macro_pins      = (functional_pins & {PINS{functional_gate}})
                           | (bist_pins & {PINS{bist_gate}});

    // ------------------------------------------------------------------------
    // Compare and sticky fail
    // ------------------------------------------------------------------------

    logic mismatch;

    assign mismatch = |(read_data ^ {WIDTH{compare_expected}});

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bist_fail <= 1'b0;
        end else if (command_active && !bist_select) begin
            bist_fail <= 1'b0;
        end else if (compare_check && mismatch) begin
            bist_fail <= 1'b1;
        end
    end

endmodule
