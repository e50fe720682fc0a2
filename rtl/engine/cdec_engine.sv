// ============================================================================
// cdec_engine.sv : coefficient decoding engine partition
// ============================================================================

module cdec_engine (
    input  logic        core_clk,
    input  logic        core_rst_n,

    input  logic [63:0] fetch_data,
    input  logic        fetch_valid,
    input  logic        fetch_last,
    input  logic        fetch_error,
    output logic        fetch_request,

    input  logic        config_valid,
    input  logic [11:0] config_address,
    input  logic [31:0] config_data,
    output logic        config_done,

    output logic [71:0] count_record,
    output logic        count_valid,
    input  logic        count_ready,

    output logic [63:0] coef_data,
    output logic        coef_valid,
    input  logic        coef_ready,

    input  logic [15:0] bist_command,
    output logic [10:0] bist_fail,
    output logic        bist_done,

    input  logic        test_mode,
    input  logic        test_scan_en,
    // The flow stitches the scan chains, so the chain inputs have no RTL reader.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [3:0]  test_scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [3:0]  test_scan_out
);

    // ------------------------------------------------------------------------
    // Reset
    // ------------------------------------------------------------------------

    logic rst_n;

    always_ff @(posedge core_clk) begin
        rst_n <= core_rst_n;
    end

    // ------------------------------------------------------------------------
    // Connections
    // ------------------------------------------------------------------------

    // Bitstream
    logic [63:0] word;
    logic        word_last;
    logic        word_error;
    logic        word_valid;
    logic        word_pop;
    logic        tile_active;
    logic        flush;

    // Decision loop
    logic        decoder_start;
    logic        decide;
    logic [7:0]  probability_zero;
    logic [7:0]  probability_one;
    logic        decision;
    logic        window_ready;
    logic        out_of_data;
    logic [1:0]  end_status;

    // Configuration
    logic [127:0] staging;
    logic         prob_write;
    logic         scan_write;
    logic         pareto_write;
    logic [7:0]   write_row;
    logic [511:0] quantizers;
    logic         tile_start;
    logic [15:0]  tile_tag;
    logic         dump_start;
    logic         cache_invalidate;
    logic [15:0]  bist_local;
    logic         tile_ended;

    // The wrappers see BIST through bist_local, so bist_active is not read.
    // Probability rows use bits [71:0] and scan rows bits [119:0].
    /* verilator lint_off UNUSEDSIGNAL */
    logic         bist_active;
    logic [127:0] prob_data;
    logic [127:0] scan_data;
    /* verilator lint_on UNUSEDSIGNAL */

    // Counts
    logic        event_valid;
    logic [9:0]  event_context;
    logic [4:0]  event_kinds;
    logic        error_valid;
    logic [1:0]  error_status;
    logic [15:0] error_tag;
    logic        counts_busy;
    logic        counts_idle;
    logic        clear_done;
    logic [4:0]  count_fail;

    // Dequantizer
    logic        token_valid;
    logic [9:0]  token_position;
    logic [14:0] token_magnitude;
    logic        token_sign;
    logic        token_dc;
    logic [2:0]  token_segment;
    logic        token_plane_type;
    logic        token_tx32;
    logic        beat_valid;
    logic [63:0] beat_data;
    logic        nearly_full;

    // Walker memory ports
    logic         prob_read;
    logic [7:0]   prob_read_address;
    logic         scan_read;
    logic [7:0]   scan_read_address;
    logic         pareto_read;
    logic [7:0]   pareto_read_address;
    logic [63:0]  pareto_data;
    logic         above_read;
    logic [5:0]   above_read_address;
    logic [63:0]  above_data;
    logic         above_write;
    logic [5:0]   above_write_address;
    logic [63:0]  above_write_data;
    logic [63:0]  above_write_mask;
    logic         token_read;
    logic [5:0]   token_address_a;
    logic [5:0]   token_address_b;
    logic [63:0]  token_data_a;
    logic [63:0]  token_data_b;
    logic         token_write;
    logic [5:0]   token_write_address;
    logic [63:0]  token_write_data;
    logic [63:0]  token_write_mask;

    // BIST
    logic prob_fail;
    logic scan_fail;
    logic pareto_fail;
    logic above_fail;
    logic token0_fail;
    logic token1_fail;

    // ------------------------------------------------------------------------
    // Units
    // ------------------------------------------------------------------------

    engine_fetch_fifo u_fetch_fifo (
        .clk           (core_clk),
        .rst_n         (rst_n),
        .test_scan_en  (test_scan_en),
        .fetch_data    (fetch_data),
        .fetch_valid   (fetch_valid),
        .fetch_last    (fetch_last),
        .fetch_error   (fetch_error),
        .fetch_request (fetch_request),
        .tile_active   (tile_active),
        .flush         (flush),
        .word          (word),
        .word_last     (word_last),
        .word_error    (word_error),
        .word_valid    (word_valid),
        .word_pop      (word_pop)
    );

    engine_bool_decoder u_bool_decoder (
        .clk              (core_clk),
        .rst_n            (rst_n),
        .start            (decoder_start),
        .decide           (decide),
        .probability_zero (probability_zero),
        .probability_one  (probability_one),
        .decision         (decision),
        .window_ready     (window_ready),
        .out_of_data      (out_of_data),
        .end_status       (end_status),
        .word             (word),
        .word_valid       (word_valid),
        .word_last        (word_last),
        .word_error       (word_error),
        .word_pop         (word_pop)
    );

    engine_token_walker u_token_walker (
        .clk                 (core_clk),
        .rst_n               (rst_n),
        .test_scan_en        (test_scan_en),
        .tile_start          (tile_start),
        .tile_tag            (tile_tag),
        .cache_invalidate    (cache_invalidate),
        .tile_ended          (tile_ended),
        .tile_active         (tile_active),
        .flush               (flush),
        .decoder_start       (decoder_start),
        .decide              (decide),
        .probability_zero    (probability_zero),
        .probability_one     (probability_one),
        .decision            (decision),
        .window_ready        (window_ready),
        .out_of_data         (out_of_data),
        .end_status          (end_status),
        .event_valid         (event_valid),
        .event_context       (event_context),
        .event_kinds         (event_kinds),
        .error_valid         (error_valid),
        .error_status        (error_status),
        .error_tag           (error_tag),
        .counts_busy         (counts_busy),
        .token_valid         (token_valid),
        .token_position      (token_position),
        .token_magnitude     (token_magnitude),
        .token_sign          (token_sign),
        .token_dc            (token_dc),
        .token_segment       (token_segment),
        .token_plane_type    (token_plane_type),
        .token_tx32          (token_tx32),
        .beat_valid          (beat_valid),
        .beat_data           (beat_data),
        .nearly_full         (nearly_full),
        .prob_enable         (prob_read),
        .prob_address        (prob_read_address),
        .prob_data           (prob_data[71:0]),
        .scan_enable         (scan_read),
        .scan_address        (scan_read_address),
        .scan_data           (scan_data[119:0]),
        .pareto_enable       (pareto_read),
        .pareto_address      (pareto_read_address),
        .pareto_data         (pareto_data),
        .above_read          (above_read),
        .above_read_address  (above_read_address),
        .above_data          (above_data),
        .above_write         (above_write),
        .above_write_address (above_write_address),
        .above_write_data    (above_write_data),
        .above_write_mask    (above_write_mask),
        .token_read          (token_read),
        .token_address_a     (token_address_a),
        .token_address_b     (token_address_b),
        .token_data_a        (token_data_a),
        .token_data_b        (token_data_b),
        .token_write         (token_write),
        .token_write_address (token_write_address),
        .token_write_data    (token_write_data),
        .token_write_mask    (token_write_mask)
    );

    engine_config u_config (
        .clk              (core_clk),
        .rst_n            (rst_n),
        .test_scan_en     (test_scan_en),
        .config_valid     (config_valid),
        .config_address   (config_address),
        .config_data      (config_data),
        .config_done      (config_done),
        .bist_command     (bist_command),
        .bist_done        (bist_done),
        .tile_ended       (tile_ended),
        .counts_idle      (counts_idle),
        .clear_done       (clear_done),
        .staging          (staging),
        .prob_write       (prob_write),
        .scan_write       (scan_write),
        .pareto_write     (pareto_write),
        .write_row        (write_row),
        .quantizers       (quantizers),
        .tile_start       (tile_start),
        .tile_tag         (tile_tag),
        .dump_start       (dump_start),
        .cache_invalidate (cache_invalidate),
        .bist_local       (bist_local),
        .bist_active      (bist_active)
    );

    engine_counts u_counts (
        .clk           (core_clk),
        .rst_n         (rst_n),
        .test_scan_en  (test_scan_en),
        .event_valid   (event_valid),
        .event_context (event_context),
        .event_kinds   (event_kinds),
        .error_valid   (error_valid),
        .error_status  (error_status),
        .error_tag     (error_tag),
        .dump_start    (dump_start),
        .count_record  (count_record),
        .count_valid   (count_valid),
        .count_ready   (count_ready),
        .busy          (counts_busy),
        .idle          (counts_idle),
        .clear_done    (clear_done),
        .test_mode     (test_mode),
        .bist_local    (bist_local),
        .bist_fail     (count_fail)
    );

    engine_dequant u_dequant (
        .clk              (core_clk),
        .rst_n            (rst_n),
        .test_scan_en     (test_scan_en),
        .token_valid      (token_valid),
        .token_position   (token_position),
        .token_magnitude  (token_magnitude),
        .token_sign       (token_sign),
        .token_dc         (token_dc),
        .token_segment    (token_segment),
        .token_plane_type (token_plane_type),
        .token_tx32       (token_tx32),
        .beat_valid       (beat_valid),
        .beat_data        (beat_data),
        .quantizers       (quantizers),
        .coef_data        (coef_data),
        .coef_valid       (coef_valid),
        .coef_ready       (coef_ready),
        .nearly_full      (nearly_full)
    );

    // ------------------------------------------------------------------------
    // Memories
    // ------------------------------------------------------------------------

    // Table writes from the configuration take priority over walker reads;
    // they only arrive while the engine is idle.
    engine_sram_256x128 u_prob (
        .clk          (core_clk),
        .rst_n        (rst_n),
        .test_mode    (test_mode),
        .bist_command (bist_local),
        .bist_fail    (prob_fail),
        .enable       (prob_write || prob_read),
        .write        (prob_write),
        .address      (prob_write ? write_row : prob_read_address),
        .write_data   (staging),
        .read_data    (prob_data)
    );

    engine_sram_256x128 u_scan (
        .clk          (core_clk),
        .rst_n        (rst_n),
        .test_mode    (test_mode),
        .bist_command (bist_local),
        .bist_fail    (scan_fail),
        .enable       (scan_write || scan_read),
        .write        (scan_write),
        .address      (scan_write ? write_row : scan_read_address),
        .write_data   (staging),
        .read_data    (scan_data)
    );

    engine_sram_256x64 u_pareto (
        .clk          (core_clk),
        .rst_n        (rst_n),
        .test_mode    (test_mode),
        .bist_command (bist_local),
        .bist_fail    (pareto_fail),
        .enable       (pareto_write || pareto_read),
        .write        (pareto_write),
        .address      (pareto_write ? write_row : pareto_read_address),
        .write_data   (staging[63:0]),
        .read_data    (pareto_data)
    );

    engine_regfile_64x64 u_above_nz (
        .clk           (core_clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .bist_command  (bist_local),
        .bist_fail     (above_fail),
        .read_enable   (above_read),
        .read_address  (above_read_address),
        .read_data     (above_data),
        .write_enable  (above_write),
        .write_address (above_write_address),
        .write_data    (above_write_data),
        .write_mask    (above_write_mask)
    );

    // Both token caches take every write, and each serves one neighbour.
    engine_regfile_64x64 u_token0 (
        .clk           (core_clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .bist_command  (bist_local),
        .bist_fail     (token0_fail),
        .read_enable   (token_read),
        .read_address  (token_address_a),
        .read_data     (token_data_a),
        .write_enable  (token_write),
        .write_address (token_write_address),
        .write_data    (token_write_data),
        .write_mask    (token_write_mask)
    );

    engine_regfile_64x64 u_token1 (
        .clk           (core_clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .bist_command  (bist_local),
        .bist_fail     (token1_fail),
        .read_enable   (token_read),
        .read_address  (token_address_b),
        .read_data     (token_data_b),
        .write_enable  (token_write),
        .write_address (token_write_address),
        .write_data    (token_write_data),
        .write_mask    (token_write_mask)
    );

    // ------------------------------------------------------------------------
    // Test
    // ------------------------------------------------------------------------

    assign bist_fail = {token1_fail, token0_fail, above_fail, count_fail,
                        pareto_fail, scan_fail, prob_fail};

    // Scan chains are stitched by the flow, which replaces this tie.
    assign test_scan_out = 4'h0;

endmodule
