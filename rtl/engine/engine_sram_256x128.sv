// ============================================================================
// engine_sram_256x128.sv : 256x128 SRAM with its BIST collar
// ============================================================================

module engine_sram_256x128 (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic [15:0]  bist_command,
    output logic         bist_fail,
    input  logic         enable,
    input  logic         write,
    input  logic [7:0]   address,
    input  logic [127:0] write_data,
    output logic [127:0] read_data
);

    logic         macro_enable;
    logic         macro_write;
    logic [7:0]   macro_address;
    logic [127:0] macro_write_data;

    engine_bist_collar #(
        .WIDTH         (128),
        .ADDRESS_WIDTH (8),
        .SINGLE_PORT   (1'b1)
    ) u_collar (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .bist_command    (bist_command),
        .bist_fail       (bist_fail),
        .functional_pins ({write_data, address, write, enable}),
        .macro_pins      ({macro_write_data, macro_address, macro_write, macro_enable}),
        .read_data       (read_data)
    );

    fakeram_256x128 u_macro (
        .clk     (clk),
        .ce_in   (macro_enable),
        .we_in   (macro_write),
        .addr_in (macro_address),
        .wd_in   (macro_write_data),
        .rd_out  (read_data)
    );

endmodule
