// ============================================================================
// engine_dequant.sv : coefficient dequantizer and coefficient skid FIFO
// ============================================================================

module engine_dequant (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_scan_en,
    input  logic         token_valid,
    input  logic [9:0]   token_position,
    input  logic [14:0]  token_magnitude,
    input  logic         token_sign,
    input  logic         token_dc,
    input  logic [2:0]   token_segment,
    input  logic         token_plane_type,
    input  logic         token_tx32,
    input  logic         beat_valid,
    input  logic [63:0]  beat_data,
    input  logic [511:0] quantizers,
    output logic [63:0]  coef_data,
    output logic         coef_valid,
    input  logic         coef_ready,
    output logic         nearly_full
);

    localparam int DEPTH = 16;
    localparam int SLACK = 8;

    // ------------------------------------------------------------------------
    // Stage 1: quantizer select
    // ------------------------------------------------------------------------

    logic [4:0]  quantizer_index;
    logic [15:0] quantizer;
    logic        stage1_valid;
    logic        stage1_beat;
    logic [63:0] stage1_payload;

    assign quantizer_index = {token_segment, token_plane_type, ~token_dc};
    assign quantizer       = quantizers[16 * quantizer_index +: 16];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
        end else begin
            stage1_valid <= token_valid | beat_valid;
        end
    end

    always_ff @(posedge clk) begin
        stage1_beat <= beat_valid;
        if (beat_valid) begin
            stage1_payload <= beat_data;
        end else begin
            stage1_payload <= {21'd0, quantizer, token_tx32, token_sign, token_position,
                               token_magnitude};
        end
    end

    // ------------------------------------------------------------------------
    // Stage 2: partial products
    // ------------------------------------------------------------------------

    logic [14:0] magnitude;
    logic [22:0] product_low;
    logic [22:0] product_high;
    logic        stage2_valid;
    logic        stage2_beat;
    logic [63:0] stage2_payload;

    assign magnitude    = stage1_payload[14:0];
    assign product_low  = 23'(magnitude) * 23'(stage1_payload[34:27]);
    assign product_high = 23'(magnitude) * 23'(stage1_payload[42:35]);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage2_valid <= 1'b0;
        end else begin
            stage2_valid <= stage1_valid;
        end
    end

    always_ff @(posedge clk) begin
        stage2_beat <= stage1_beat;
        if (stage1_beat) begin
            stage2_payload <= stage1_payload;
        end else begin
            stage2_payload <= {6'd0, stage1_payload[26:15], product_high, product_low};
        end
    end

    // ------------------------------------------------------------------------
    // Stage 3: sum and halving
    // ------------------------------------------------------------------------

    logic [9:0]  product_position;
    logic        product_sign;
    logic        product_halve;
    logic [30:0] product;
    logic [30:0] scaled;
    logic        stage3_valid;
    logic        stage3_beat;
    logic [63:0] stage3_payload;

    assign product_position = stage2_payload[55:46];
    assign product_sign     = stage2_payload[56];
    assign product_halve    = stage2_payload[57];
    assign product          = 31'(stage2_payload[22:0]) + (31'(stage2_payload[45:23]) << 8);
    assign scaled           = product_halve ? product >> 1 : product;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage3_valid <= 1'b0;
        end else begin
            stage3_valid <= stage2_valid;
        end
    end

    always_ff @(posedge clk) begin
        stage3_beat <= stage2_beat;
        if (stage2_beat) begin
            stage3_payload <= stage2_payload;
        end else begin
            stage3_payload <= {22'd0, product_sign, product_position, scaled};
        end
    end

    // ------------------------------------------------------------------------
    // Stage 4: sign and beat format
    // ------------------------------------------------------------------------

    logic [9:0]  position;
    logic        sign;
    logic [31:0] value;
    logic [63:0] formatted;

    assign position  = stage3_payload[40:31];
    assign sign      = stage3_payload[41];
    assign value     = (32'(stage3_payload[30:0]) ^ {32{sign}}) + 32'(sign);
    assign formatted = stage3_beat ? stage3_payload : {6'd0, position, 16'd0, value};

    // ------------------------------------------------------------------------
    // Skid FIFO
    // ------------------------------------------------------------------------

    logic [63:0] entries [0:DEPTH-1];
    logic [3:0]  write_pointer;
    logic [3:0]  read_pointer;
    logic [4:0]  count;
    logic        ready;
    logic        send;
    logic [5:0]  occupancy;

    assign send = ready & (count != 5'd0);

    for (genvar index = 0; index < DEPTH; index++) begin : g_entry
        logic        gated_clk;
        logic [63:0] stored;

        cdec_clock_gate u_gate (
            .clk         (clk),
            .enable      (stage3_valid && write_pointer == 4'(index)),
            .test_enable (test_scan_en),
            .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk) begin
            stored <= formatted;
        end

        assign entries[index] = stored;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer  <= '0;
            count         <= '0;
        end else begin
            if (stage3_valid) begin
                write_pointer <= write_pointer + 4'd1;
            end
            if (send) begin
                read_pointer <= read_pointer + 4'd1;
            end
            count <= count + 5'(stage3_valid) - 5'(send);
        end
    end

    // Beats in the multiply stages count as taken, so the walker can still
    // hand over SLACK beats after it sees nearly_full.
    assign occupancy = 6'(count) + 6'(stage3_valid) + 6'(stage2_valid) + 6'(stage1_valid)
                     + 6'(token_valid | beat_valid) - 6'(send);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            nearly_full <= 1'b0;
        end else begin
            nearly_full <= occupancy >= 6'(DEPTH - SLACK);
        end
    end

    // ------------------------------------------------------------------------
    // Coefficient port
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ready      <= 1'b0;
            coef_valid <= 1'b0;
        end else begin
            ready      <= coef_ready;
            coef_valid <= send;
        end
    end

    logic send_clk;

    cdec_clock_gate u_send_gate (
        .clk         (clk),
        .enable      (send),
        .test_enable (test_scan_en),
        .gated_clk   (send_clk)
    );

    always_ff @(posedge send_clk) begin
        coef_data <= entries[read_pointer];
    end

endmodule
