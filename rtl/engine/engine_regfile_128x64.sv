// ============================================================================
// engine_regfile_128x64.sv : 128x64 register file with its BIST collar
// ============================================================================

module engine_regfile_128x64 (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic [15:0] bist_command,
    output logic        bist_fail,
    input  logic        read_enable,
    input  logic [6:0]  read_address,
    output logic [63:0] read_data,
    input  logic        write_enable,
    input  logic [6:0]  write_address,
    input  logic [63:0] write_data,
    input  logic [63:0] write_mask
);

    logic        macro_read_enable;
    logic [6:0]  macro_read_address;
    logic        macro_write_enable;
    logic [6:0]  macro_write_address;
    logic [63:0] macro_write_data;
    logic [63:0] macro_write_mask;

    engine_bist_collar #(
        .WIDTH         (64),
        .ADDRESS_WIDTH (7),
        .SINGLE_PORT   (1'b0)
    ) u_collar (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .bist_command    (bist_command),
        .bist_fail       (bist_fail),
        .functional_pins ({write_mask, write_data, write_address, read_address,
                           write_enable, read_enable}),
        .macro_pins      ({macro_write_mask, macro_write_data, macro_write_address,
                           macro_read_address, macro_write_enable, macro_read_enable}),
        .read_data       (read_data)
    );

    fakeregfile_128x64 u_macro (
        .rclk      (clk),
        .ren_in    (macro_read_enable),
        .raddr_in  (macro_read_address),
        .rdata_out (read_data),
        .wclk      (clk),
        .wen_in    (macro_write_enable),
        .waddr_in  (macro_write_address),
        .wdata_in  (macro_write_data),
        .wmask_in  (macro_write_mask)
    );

endmodule
