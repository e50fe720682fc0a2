// ============================================================================
// fakeregfile_64x64.sv : simulation model of the 64x64 1R1W register file
// ============================================================================

module fakeregfile_64x64 (
    input  logic        rclk,
    input  logic        ren_in,
    input  logic [5:0]  raddr_in,
    output logic [63:0] rdata_out,
    input  logic        wclk,
    input  logic        wen_in,
    input  logic [5:0]  waddr_in,
    input  logic [63:0] wdata_in,
    input  logic [63:0] wmask_in
);

    logic [63:0] memory [0:63];

    // The collision check starts after eight cycles in a row without a
    // write. Until the design's reset has acted the pins carry no meaning, and
    // that reset holds the write port idle for longer than eight cycles. The
    // read enable is left out, so a read port that never idles is still checked.
    logic [3:0] idle_cycles;

    initial begin
        idle_cycles = 4'd0;
    end

    always @(posedge rclk) begin
        if (wen_in !== 1'b0) begin
            idle_cycles <= idle_cycles & 4'b1000;
        end else if (!idle_cycles[3]) begin
            idle_cycles <= idle_cycles + 4'd1;
        end
    end

    // Read port
    always_ff @(posedge rclk) begin
        if (ren_in) begin
            assert (!(idle_cycles[3] && wen_in && waddr_in == raddr_in));
            rdata_out <= memory[raddr_in];
        end
    end

    // Masked write port
    always_ff @(posedge wclk) begin
        if (wen_in) begin
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

endmodule
