// ============================================================================
// engine_config.sv : configuration writes, quantizers and BIST command copy
// ============================================================================

module engine_config (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_scan_en,
    input  logic         config_valid,
    input  logic [11:0]  config_address,
    input  logic [31:0]  config_data,
    output logic         config_done,
    input  logic [15:0]  bist_command,
    output logic         bist_done,
    input  logic         tile_ended,
    input  logic         counts_idle,
    input  logic         clear_done,
    output logic [127:0] staging,
    output logic         prob_write,
    output logic         scan_write,
    output logic         pareto_write,
    output logic [7:0]   write_row,
    output logic [511:0] quantizers,
    output logic         tile_start,
    output logic [15:0]  tile_tag,
    output logic         dump_start,
    output logic         cache_invalidate,
    output logic [15:0]  bist_local,
    output logic         bist_active
);

    // ------------------------------------------------------------------------
    // Pin registers
    // ------------------------------------------------------------------------

    logic        request_valid;
    logic [11:0] request_address;
    logic [31:0] request_data;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            request_valid <= 1'b0;
            bist_local    <= '0;
        end else begin
            request_valid <= config_valid;
            bist_local    <= bist_command;
        end
    end

    always_ff @(posedge clk) begin
        request_address <= config_address;
        request_data    <= config_data;
    end

    // ------------------------------------------------------------------------
    // Address decode
    // ------------------------------------------------------------------------

    logic [3:0] page;
    logic [7:0] row;
    logic       staging_hit;
    logic       prob_hit;
    logic       scan_hit;
    logic       pareto_hit;
    logic       quantizer_hit;
    logic       tile_hit;
    logic       dump_hit;

    assign page          = request_address[11:8];
    assign row           = request_address[7:0];
    assign staging_hit   = request_valid & (request_address[11:2] == 10'h000);
    assign prob_hit      = request_valid & (page == 4'h1) & (row < 8'hC0);
    assign scan_hit      = request_valid & (page == 4'h2);
    assign pareto_hit    = request_valid & (page == 4'h3) & (row != 8'hFF);
    assign quantizer_hit = request_valid & (request_address[11:5] == 7'h20);
    assign tile_hit      = request_valid & (request_address == 12'h500);
    assign dump_hit      = request_valid & (request_address == 12'h501);

    // ------------------------------------------------------------------------
    // Row staging and memory write pulses
    // ------------------------------------------------------------------------

    // Staging words, the row and the tile tag are written a few times per
    // frame, so they sit behind clock gates instead of hold muxes.
    for (genvar word = 0; word < 4; word++) begin : g_staging
        logic        staging_clk;
        logic [31:0] stored;

        cdec_clock_gate u_gate (
            .clk         (clk),
            .enable      (staging_hit & (request_address[1:0] == 2'(word))),
            .test_enable (test_scan_en),
            .gated_clk   (staging_clk)
        );

        always_ff @(posedge staging_clk) begin
            stored <= request_data;
        end

        assign staging[32 * word +: 32] = stored;
    end

    logic row_clk;
    logic tag_clk;

    cdec_clock_gate u_row_gate (
        .clk         (clk),
        .enable      (prob_hit | scan_hit | pareto_hit),
        .test_enable (test_scan_en),
        .gated_clk   (row_clk)
    );

    cdec_clock_gate u_tag_gate (
        .clk         (clk),
        .enable      (tile_hit),
        .test_enable (test_scan_en),
        .gated_clk   (tag_clk)
    );

    always_ff @(posedge row_clk) begin
        write_row <= row;
    end

    always_ff @(posedge tag_clk) begin
        tile_tag <= request_data[15:0];
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            prob_write   <= 1'b0;
            scan_write   <= 1'b0;
            pareto_write <= 1'b0;
            tile_start   <= 1'b0;
            dump_start   <= 1'b0;
        end else begin
            prob_write   <= prob_hit;
            scan_write   <= scan_hit;
            pareto_write <= pareto_hit;
            tile_start   <= tile_hit;
            dump_start   <= dump_hit;
        end
    end

    // ------------------------------------------------------------------------
    // Quantizers
    // ------------------------------------------------------------------------

    // The next-tile set and the active set only change on a configuration
    // write or a tile start, so each group of flops runs on a gated clock
    // instead of a hold mux. Neither set is reset.
    logic [511:0] next_quantizers;
    logic         active_clock;

    for (genvar index = 0; index < 32; index++) begin : g_next
        logic        next_clock;
        logic [15:0] next_value;

        cdec_clock_gate u_gate (
            .clk         (clk),
            .enable      (quantizer_hit & (request_address[4:0] == 5'(index))),
            .test_enable (test_scan_en),
            .gated_clk   (next_clock)
        );

        always_ff @(posedge next_clock) begin
            next_value <= request_data[15:0];
        end

        assign next_quantizers[16 * index +: 16] = next_value;
    end

    cdec_clock_gate u_active_gate (
        .clk         (clk),
        .enable      (tile_hit),
        .test_enable (test_scan_en),
        .gated_clk   (active_clock)
    );

    always_ff @(posedge active_clock) begin
        quantizers <= next_quantizers;
    end

    // ------------------------------------------------------------------------
    // BIST status
    // ------------------------------------------------------------------------

    // The end command reaches the collars' fail flags three cycles after it
    // is in bist_local, so bist_done follows the end bit by the same delay.
    logic active_delayed;
    logic end_delayed_1;
    logic end_delayed_2;

    assign bist_active = bist_local[0];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            active_delayed   <= 1'b0;
            end_delayed_1    <= 1'b0;
            end_delayed_2    <= 1'b0;
            bist_done        <= 1'b0;
            cache_invalidate <= 1'b0;
        end else begin
            active_delayed   <= bist_local[0];
            end_delayed_1    <= bist_local[13];
            end_delayed_2    <= end_delayed_1;
            bist_done        <= bist_local[0] & (bist_done | end_delayed_2);
            cache_invalidate <= prob_hit | (active_delayed & ~bist_local[0]);
        end
    end

    // ------------------------------------------------------------------------
    // Done pulse
    // ------------------------------------------------------------------------

    logic tile_end_pending;
    logic tile_done;

    assign tile_done = tile_end_pending & counts_idle;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tile_end_pending <= 1'b0;
            config_done      <= 1'b0;
        end else begin
            tile_end_pending <= (tile_end_pending & ~tile_done) | tile_ended;
            config_done      <= clear_done | tile_done;
        end
    end

endmodule
