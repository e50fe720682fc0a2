// ============================================================================
// cdec_top.sv : tile-parallel VP9 coefficient decoder block
// ============================================================================

module cdec_top #(
    parameter int ENGINES = 6
) (
    input  logic                  core_clk,
    input  logic                  core_rst_n,

    output logic [2:0]            axi_arid,
    output logic [39:0]           axi_araddr,
    output logic [7:0]            axi_arlen,
    output logic [2:0]            axi_arsize,
    output logic [1:0]            axi_arburst,
    output logic                  axi_arvalid,
    input  logic                  axi_arready,
    input  logic [2:0]            axi_rid,
    input  logic [255:0]          axi_rdata,
    input  logic [1:0]            axi_rresp,
    input  logic                  axi_rlast,
    input  logic                  axi_rvalid,
    output logic                  axi_rready,

    input  logic [31:0]           config_data,
    input  logic                  config_valid,
    output logic                  config_ready,

    output logic [127:0]          count_data,
    output logic                  count_valid,
    input  logic                  count_ready,

    output logic [64*ENGINES-1:0] coef_data,
    output logic [ENGINES-1:0]    coef_valid,
    input  logic [ENGINES-1:0]    coef_ready,

    input  logic                  test_mode,
    input  logic                  test_scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0]           test_scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [31:0]           test_scan_out
);

    localparam int COLUMNS = (ENGINES + 1) / 2;

    // Shared spine bus: fetch word, last and error, configuration address and
    // data, BIST command.
    localparam int SPINE_WIDTH = 64 + 1 + 1 + 12 + 32 + 16;

    // ------------------------------------------------------------------------
    // Reset
    // ------------------------------------------------------------------------

    logic               top_rst_n;
    logic [COLUMNS-1:0] column_rst_n;
    logic [ENGINES-1:0] engine_rst_n;
    logic               ports_open;
    logic               port_gate;

    top_reset_sync #(
        .ENGINES (ENGINES)
    ) u_reset_sync (
        .clk          (core_clk),
        .core_rst_n   (core_rst_n),
        .test_mode    (test_mode),
        .top_rst_n    (top_rst_n),
        .column_rst_n (column_rst_n),
        .engine_rst_n (engine_rst_n)
    );

    // Port valids and readies fall with the raw pin, before the synchronized
    // reset arrives, and stay low until every engine has cleared its counts.
    assign port_gate = core_rst_n & ports_open;

    // ------------------------------------------------------------------------
    // West column units
    // ------------------------------------------------------------------------

    logic               arvalid_internal;
    logic               rready_internal;
    logic               config_ready_internal;
    logic               count_valid_internal;

    logic [ENGINES-1:0] config_valid_west;
    logic [11:0]        config_address_west;
    logic [31:0]        config_data_west;
    logic [ENGINES-1:0] fetch_valid_west;
    logic [63:0]        fetch_data_west;
    logic               fetch_last_west;
    logic               fetch_error_west;
    logic [15:0]        bist_command_west;

    logic [ENGINES-1:0] request_returned;
    logic [ENGINES-1:0] done_returned;
    logic [ENGINES-1:0] bist_done_returned;
    logic [11*ENGINES-1:0] bist_fail_returned;
    logic [ENGINES-1:0] engine_quiet;

    logic               descriptor_valid;
    logic [2:0]         descriptor_engine;
    logic [33:0]        descriptor_address;
    logic [15:0]        descriptor_bursts;
    logic               bist_start;
    logic               bist_running;
    logic               bist_record_valid;
    logic [88:0]        bist_record;
    logic               bist_record_ready;
    logic               merge_done;

    top_config_decoder #(
        .ENGINES (ENGINES)
    ) u_config_decoder (
        .clk                (core_clk),
        .rst_n              (top_rst_n),
        .config_data        (config_data),
        .config_valid       (config_valid),
        .config_ready       (config_ready_internal),
        .link_open          (port_gate),
        .broadcast_valid    (config_valid_west),
        .broadcast_address  (config_address_west),
        .broadcast_data     (config_data_west),
        .done_pulse         (done_returned),
        .engine_quiet       (engine_quiet),
        .descriptor_valid   (descriptor_valid),
        .descriptor_engine  (descriptor_engine),
        .descriptor_address (descriptor_address),
        .descriptor_bursts  (descriptor_bursts),
        .bist_start         (bist_start),
        .bist_running       (bist_running),
        .merge_done         (merge_done),
        .ports_open         (ports_open)
    );

    top_fetch_arbiter #(
        .ENGINES (ENGINES)
    ) u_fetch_arbiter (
        .clk                (core_clk),
        .rst_n              (top_rst_n),
        .test_scan_en       (test_scan_en),
        .ports_open         (ports_open),
        .descriptor_valid   (descriptor_valid),
        .descriptor_engine  (descriptor_engine),
        .descriptor_address (descriptor_address),
        .descriptor_bursts  (descriptor_bursts),
        .request_pulse      (request_returned),
        .done_pulse         (done_returned),
        .engine_quiet       (engine_quiet),
        .axi_arid           (axi_arid),
        .axi_araddr         (axi_araddr),
        .axi_arlen          (axi_arlen),
        .axi_arsize         (axi_arsize),
        .axi_arburst        (axi_arburst),
        .axi_arvalid        (arvalid_internal),
        .axi_arready        (axi_arready),
        .axi_rid            (axi_rid),
        .axi_rdata          (axi_rdata),
        .axi_rresp          (axi_rresp),
        .axi_rlast          (axi_rlast),
        .axi_rvalid         (axi_rvalid),
        .axi_rready         (rready_internal),
        .fetch_valid        (fetch_valid_west),
        .fetch_data         (fetch_data_west),
        .fetch_last         (fetch_last_west),
        .fetch_error        (fetch_error_west)
    );

    top_bist_controller #(
        .ENGINES (ENGINES)
    ) u_bist_controller (
        .clk           (core_clk),
        .rst_n         (top_rst_n),
        .start         (bist_start),
        .running       (bist_running),
        .bist_command  (bist_command_west),
        .done_returned (bist_done_returned),
        .fail_returned (bist_fail_returned),
        .record_valid  (bist_record_valid),
        .record_data   (bist_record),
        .record_ready  (bist_record_ready)
    );

    // ------------------------------------------------------------------------
    // Spine broadcast
    // ------------------------------------------------------------------------

    // One stage a column: column c sees the west flops' values c + 1 cycles
    // later. Configuration and fetch take the same number of stages, so a
    // tile start never overtakes the words sent before it.
    logic [SPINE_WIDTH-1:0] spine [COLUMNS + 1];

    assign spine[0] = {fetch_data_west, fetch_last_west, fetch_error_west,
                       config_address_west, config_data_west, bist_command_west};

    for (genvar column = 0; column < COLUMNS; column++) begin : g_spine
        top_spine_stage #(
            .WIDTH  (SPINE_WIDTH),
            .STAGES (1)
        ) u_stage (
            .clk      (core_clk),
            .data_in  (spine[column]),
            .data_out (spine[column + 1])
        );
    end

    // ------------------------------------------------------------------------
    // Engines
    // ------------------------------------------------------------------------

    logic [72*ENGINES-1:0] count_record;
    logic [ENGINES-1:0]    count_record_valid;
    logic [ENGINES-1:0]    count_record_ready;

    for (genvar engine = 0; engine < ENGINES; engine++) begin : g_engine
        localparam int COLUMN = engine / 2;

        logic        fetch_valid;
        logic        config_valid_engine;
        logic [63:0] fetch_data;
        logic        fetch_last;
        logic        fetch_error;
        logic [11:0] config_address;
        logic [31:0] config_data_engine;
        logic [15:0] bist_command;
        logic        fetch_request;
        logic        config_done;
        logic        bist_done;
        logic [10:0] bist_fail;
        logic [63:0] coef_beat;
        logic        coef_beat_valid;
        logic        coef_stop_n;
        logic        coef_head_valid;

        assign {fetch_data, fetch_last, fetch_error, config_address, config_data_engine, bist_command}
            = spine[COLUMN + 1];

        // Valids and returns travel with the shared bus, one stage a column.
        top_spine_stage #(
            .WIDTH  (2),
            .STAGES (COLUMN + 1)
        ) u_valid_stages (
            .clk      (core_clk),
            .data_in  ({fetch_valid_west[engine], config_valid_west[engine]}),
            .data_out ({fetch_valid, config_valid_engine})
        );

        top_spine_stage #(
            .WIDTH  (14),
            .STAGES (COLUMN + 1)
        ) u_return_stages (
            .clk      (core_clk),
            .data_in  ({fetch_request, config_done, bist_done, bist_fail}),
            .data_out ({request_returned[engine], done_returned[engine], bist_done_returned[engine],
                        bist_fail_returned[11 * engine +: 11]})
        );

        cdec_engine u_engine (
            .core_clk       (core_clk),
            .core_rst_n     (engine_rst_n[engine]),
            .fetch_data     (fetch_data),
            .fetch_valid    (fetch_valid),
            .fetch_last     (fetch_last),
            .fetch_error    (fetch_error),
            .fetch_request  (fetch_request),
            .config_valid   (config_valid_engine),
            .config_address (config_address),
            .config_data    (config_data_engine),
            .config_done    (config_done),
            .count_record   (count_record[72 * engine +: 72]),
            .count_valid    (count_record_valid[engine]),
            .count_ready    (count_record_ready[engine]),
            .coef_data      (coef_beat),
            .coef_valid     (coef_beat_valid),
            .coef_ready     (coef_stop_n),
            .bist_command   (bist_command),
            .bist_fail      (bist_fail),
            .bist_done      (bist_done),
            .test_mode      (test_mode),
            .test_scan_en   (test_scan_en),
            .test_scan_in   (test_scan_in[4 * engine +: 4]),
            .test_scan_out  (test_scan_out[4 * engine +: 4])
        );

        // Three free entries cover the two beats that follow a fall of ready
        // at the engine pin and the one written while it falls.
        top_stream_fifo #(
            .WIDTH (64),
            .DEPTH (4),
            .SLACK (3)
        ) u_coef_fifo (
            .clk          (core_clk),
            .rst_n        (column_rst_n[COLUMN]),
            .test_scan_en (test_scan_en),
            .write_valid  (coef_beat_valid),
            .write_data   (coef_beat),
            .write_ready  (coef_stop_n),
            .read_valid   (coef_head_valid),
            .read_data    (coef_data[64 * engine +: 64]),
            .read_ready   (coef_ready[engine] & ports_open)
        );

        assign coef_valid[engine] = coef_head_valid & port_gate;
    end

    // ------------------------------------------------------------------------
    // Spare scan pins
    // ------------------------------------------------------------------------

    // Pins above the engine chains are kept for chains of top flops only.
    // Their outputs are tied low until scan stitching places flops on them.
    // A wire from pin to pin would be a path that the shift budgets of both
    // pins, half the shift period each, cannot hold.
    if (4 * ENGINES < 32) begin : g_top_chains
        assign test_scan_out[31:4 * ENGINES] = '0;
    end

    // ------------------------------------------------------------------------
    // Count merge
    // ------------------------------------------------------------------------

    top_count_merge #(
        .ENGINES (ENGINES)
    ) u_count_merge (
        .clk           (core_clk),
        .top_rst_n     (top_rst_n),
        .column_rst_n  (column_rst_n),
        .test_scan_en  (test_scan_en),
        .ports_open    (ports_open),
        .engine_record (count_record),
        .engine_valid  (count_record_valid),
        .engine_ready  (count_record_ready),
        .bist_valid    (bist_record_valid),
        .bist_record   (bist_record),
        .bist_ready    (bist_record_ready),
        .count_data    (count_data),
        .count_valid   (count_valid_internal),
        .count_ready   (count_ready),
        .merge_done    (merge_done)
    );

    // ------------------------------------------------------------------------
    // Port gating
    // ------------------------------------------------------------------------

    assign axi_arvalid  = arvalid_internal & port_gate;
    assign axi_rready   = rready_internal & port_gate;
    assign config_ready = config_ready_internal & port_gate;
    assign count_valid  = count_valid_internal & port_gate;

endmodule
