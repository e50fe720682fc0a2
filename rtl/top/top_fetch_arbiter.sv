// ============================================================================
// top_fetch_arbiter.sv : AXI4 read master and fetch broadcast source
// ============================================================================

module top_fetch_arbiter #(
    parameter int ENGINES = 6
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               test_scan_en,
    input  logic               ports_open,

    input  logic               descriptor_valid,
    input  logic [2:0]         descriptor_engine,
    input  logic [33:0]        descriptor_address,
    input  logic [15:0]        descriptor_bursts,

    input  logic [ENGINES-1:0] request_pulse,
    input  logic [ENGINES-1:0] done_pulse,
    output logic [ENGINES-1:0] engine_quiet,

    output logic [2:0]         axi_arid,
    output logic [39:0]        axi_araddr,
    output logic [7:0]         axi_arlen,
    output logic [2:0]         axi_arsize,
    output logic [1:0]         axi_arburst,
    output logic               axi_arvalid,
    input  logic               axi_arready,
    input  logic [2:0]         axi_rid,
    input  logic [255:0]       axi_rdata,
    input  logic [1:0]         axi_rresp,
    input  logic               axi_rlast,
    input  logic               axi_rvalid,
    output logic               axi_rready,

    output logic [ENGINES-1:0] fetch_valid,
    output logic [63:0]        fetch_data,
    output logic               fetch_last,
    output logic               fetch_error
);

    localparam logic [1:0] STATUS_BUS_ERROR  = 2'd1;
    localparam logic [1:0] STATUS_EMPTY_TILE = 2'd2;

    assign axi_arlen   = 8'd1;
    assign axi_arsize  = 3'd5;
    assign axi_arburst = 2'd1;

    // ------------------------------------------------------------------------
    // Per-engine tile state
    // ------------------------------------------------------------------------

    // live_q marks a tile whose bursts may still be issued and whose beats
    // are kept. ended_q marks a done pulse seen, after which buffered beats
    // of the tile are dropped. at_axi_q counts bursts not yet returned in full.
    logic [33:0]        address_q       [ENGINES];
    logic [15:0]        bursts_left_q   [ENGINES];
    logic [1:0]         pending_q       [ENGINES];
    logic [1:0]         at_axi_q        [ENGINES];
    logic [ENGINES-1:0] live_q;
    logic [ENGINES-1:0] ended_q;
    logic [ENGINES-1:0] empty_q;
    logic [ENGINES-1:0] final_issued_q;
    logic [ENGINES-1:0] empty_error_q;

    // ------------------------------------------------------------------------
    // Burst selection
    // ------------------------------------------------------------------------

    logic [ENGINES-1:0] eligible;
    logic [ENGINES-1:0] later_than_last;
    logic [ENGINES-1:0] eligible_later;
    logic [2:0]         last_winner_q;
    logic [2:0]         winner;
    logic [2:0]         winner_later;
    logic [2:0]         winner_any;
    logic               issue;
    logic [33:0]        winner_address;
    logic [15:0]        winner_bursts;
    logic [33:0]        next_address;
    logic [15:0]        next_bursts;

    for (genvar engine = 0; engine < ENGINES; engine++) begin : g_eligible
        assign eligible[engine] = live_q[engine] & (pending_q[engine] != 2'd0) & (bursts_left_q[engine] != 16'd0)
                                & (at_axi_q[engine] != 2'd2);
        if (engine == 0) begin : g_first
            assign later_than_last[engine] = 1'b0;
        end else begin : g_later
            assign later_than_last[engine] = last_winner_q < 3'(engine);
        end
    end

    assign eligible_later = eligible & later_than_last;

    // Round-robin from the engine after the last one served.
    always_comb begin
        winner_later = '0;
        winner_any   = '0;
        for (int engine = ENGINES - 1; engine >= 0; engine--) begin
            if (eligible_later[engine]) begin
                winner_later = 3'(engine);
            end
            if (eligible[engine]) begin
                winner_any = 3'(engine);
            end
        end
    end

    // The address register is loaded only while it is empty. That issues at
    // most one burst every two cycles, which is the rate of the R channel, and
    // keeps axi_arready out of the selection logic.
    assign winner         = (|eligible_later) ? winner_later : winner_any;
    assign issue          = !axi_arvalid && (|eligible);
    assign winner_address = address_q[winner];
    assign winner_bursts  = bursts_left_q[winner];
    assign next_address   = winner_address + 34'd1;
    assign next_bursts    = winner_bursts - 16'd1;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            axi_arvalid   <= 1'b0;
            last_winner_q <= 3'(ENGINES - 1);
        end else if (issue) begin
            axi_arvalid   <= 1'b1;
            last_winner_q <= winner;
        end else if (axi_arready) begin
            axi_arvalid   <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (issue) begin
            axi_arid   <= winner;
            axi_araddr <= {winner_address, 6'b000000};
        end
    end

    // ------------------------------------------------------------------------
    // Read beats
    // ------------------------------------------------------------------------

    logic               rready_q;
    logic               beat_taken;
    logic [ENGINES-1:0] beat_engine;
    logic               beat_live;
    logic               beat_final;
    logic               beat_error;
    logic               buffer_write;
    logic [ENGINES-1:0] single_at_axi;

    assign beat_taken = axi_rvalid & rready_q;
    assign beat_error = axi_rresp != 2'b00;
    assign axi_rready = rready_q;

    for (genvar engine = 0; engine < ENGINES; engine++) begin : g_beat_engine
        assign beat_engine[engine]   = axi_rid == 3'(engine);
        assign single_at_axi[engine] = at_axi_q[engine] == 2'd1;
    end

    // The beat is the tile's last when the final burst is the only one still
    // at the bus, since the slave returns bursts of one ID in order.
    assign beat_live    = |(beat_engine & live_q);
    assign beat_final   = |(beat_engine & final_issued_q & single_at_axi);
    assign buffer_write = beat_taken & beat_live;

    // ------------------------------------------------------------------------
    // Read buffer
    // ------------------------------------------------------------------------

    logic [255:0] entry_data_q   [2];
    logic [2:0]   entry_engine_q [2];
    logic [1:0]   entry_valid_q;
    logic [1:0]   entry_last_q;
    logic [1:0]   entry_error_q;
    logic         write_slot_q;
    logic         read_slot_q;
    logic [1:0]   word_index_q;
    logic         head_valid;
    logic [2:0]   head_engine;
    logic         head_dropped;
    logic         head_done;
    logic         send_empty_error;
    logic [2:0]   empty_error_engine;

    assign head_valid   = entry_valid_q[read_slot_q];
    assign head_engine  = entry_engine_q[read_slot_q];
    assign head_dropped = ended_q[head_engine];

    always_comb begin
        empty_error_engine = '0;
        for (int engine = ENGINES - 1; engine >= 0; engine--) begin
            if (empty_error_q[engine]) begin
                empty_error_engine = 3'(engine);
            end
        end
    end

    // An empty tile's error word goes out between buffer entries, never in
    // the middle of one.
    assign send_empty_error = (|empty_error_q) && word_index_q == 2'd0;
    assign head_done        = !send_empty_error && head_valid
                            && (head_dropped || entry_error_q[read_slot_q] || word_index_q == 2'd3);

    // The free slot takes every beat, kept or not, so the ID decode stays out
    // of the slot's clock enable. Only a kept beat marks the slot valid.
    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
        logic         slot_clock;
        logic [255:0] data_q;
        logic [2:0]   engine_q;
        logic         last_q;
        logic         error_q;

        cdec_clock_gate u_gate (
            .clk         (clk),
            .enable      (beat_taken && write_slot_q == 1'(slot)),
            .test_enable (test_scan_en),
            .gated_clk   (slot_clock)
        );

        always_ff @(posedge slot_clock) begin
            data_q   <= axi_rdata;
            engine_q <= axi_rid;
            last_q   <= axi_rlast & beat_final;
            error_q  <= beat_error;
        end

        assign entry_data_q[slot]   = data_q;
        assign entry_engine_q[slot] = engine_q;
        assign entry_last_q[slot]   = last_q;
        assign entry_error_q[slot]  = error_q;
    end

    logic [1:0] entry_valid_next;

    always_comb begin
        entry_valid_next = entry_valid_q;
        if (head_done) begin
            entry_valid_next[read_slot_q] = 1'b0;
        end
        if (buffer_write) begin
            entry_valid_next[write_slot_q] = 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            entry_valid_q <= '0;
            write_slot_q  <= 1'b0;
            read_slot_q   <= 1'b0;
            word_index_q  <= '0;
            rready_q      <= 1'b0;
        end else begin
            entry_valid_q <= entry_valid_next;
            rready_q      <= ports_open & (entry_valid_next != 2'b11);
            if (buffer_write) begin
                write_slot_q <= !write_slot_q;
            end
            if (head_done) begin
                read_slot_q  <= !read_slot_q;
                word_index_q <= '0;
            end else if (!send_empty_error && head_valid) begin
                word_index_q <= word_index_q + 2'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Fetch broadcast source
    // ------------------------------------------------------------------------

    logic [ENGINES-1:0] head_engine_select;
    logic [ENGINES-1:0] empty_error_select;

    for (genvar engine = 0; engine < ENGINES; engine++) begin : g_select
        assign head_engine_select[engine] = head_engine == 3'(engine);
        assign empty_error_select[engine] = empty_error_engine == 3'(engine);
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fetch_valid <= '0;
        end else if (send_empty_error) begin
            fetch_valid <= empty_error_select;
        end else if (head_valid && !head_dropped) begin
            fetch_valid <= head_engine_select;
        end else begin
            fetch_valid <= '0;
        end
    end

    always_ff @(posedge clk) begin
        if (send_empty_error) begin
            fetch_data  <= {62'd0, STATUS_EMPTY_TILE};
            fetch_last  <= 1'b0;
            fetch_error <= 1'b1;
        end else if (entry_error_q[read_slot_q]) begin
            fetch_data  <= {62'd0, STATUS_BUS_ERROR};
            fetch_last  <= 1'b0;
            fetch_error <= 1'b1;
        end else begin
            fetch_data  <= entry_data_q[read_slot_q][64 * word_index_q +: 64];
            fetch_last  <= entry_last_q[read_slot_q] && word_index_q == 2'd3;
            fetch_error <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Per-engine updates
    // ------------------------------------------------------------------------

    for (genvar engine = 0; engine < ENGINES; engine++) begin : g_engine
        logic selected;
        logic returned;
        logic loaded;
        logic requested;
        logic buffered;

        assign selected  = issue && winner == 3'(engine);
        assign returned  = beat_taken && beat_engine[engine] && axi_rlast;
        assign loaded    = descriptor_valid && descriptor_engine == 3'(engine);
        assign requested = request_pulse[engine] && live_q[engine];
        assign buffered  = (entry_valid_q[0] && entry_engine_q[0] == 3'(engine))
                        || (entry_valid_q[1] && entry_engine_q[1] == 3'(engine));

        assign engine_quiet[engine] = at_axi_q[engine] == 2'd0 && !buffered && !empty_error_q[engine];

        logic        position_clock;
        logic [33:0] position_address_q;
        logic [15:0] position_bursts_q;

        cdec_clock_gate u_gate (
            .clk         (clk),
            .enable      (loaded || selected),
            .test_enable (test_scan_en),
            .gated_clk   (position_clock)
        );

        always_ff @(posedge position_clock) begin
            position_address_q <= loaded ? descriptor_address : next_address;
            position_bursts_q  <= loaded ? descriptor_bursts : next_bursts;
        end

        assign address_q[engine]     = position_address_q;
        assign bursts_left_q[engine] = position_bursts_q;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                live_q[engine]         <= 1'b0;
                ended_q[engine]        <= 1'b0;
                empty_q[engine]        <= 1'b0;
                final_issued_q[engine] <= 1'b0;
                empty_error_q[engine]  <= 1'b0;
                pending_q[engine]      <= '0;
                at_axi_q[engine]       <= '0;
            end else begin
                at_axi_q[engine] <= at_axi_q[engine] + 2'(selected) - 2'(returned);

                if (selected) begin
                    final_issued_q[engine] <= winner_bursts == 16'd1;
                end

                if (send_empty_error && empty_error_select[engine]) begin
                    empty_error_q[engine] <= 1'b0;
                end

                if (requested && empty_q[engine]) begin
                    empty_error_q[engine] <= 1'b1;
                    live_q[engine]        <= 1'b0;
                    pending_q[engine]     <= '0;
                end else if (requested) begin
                    pending_q[engine] <= pending_q[engine] + 2'd1 - 2'(selected);
                end else begin
                    pending_q[engine] <= pending_q[engine] - 2'(selected);
                end

                if (buffer_write && beat_engine[engine] && beat_error) begin
                    live_q[engine]    <= 1'b0;
                    pending_q[engine] <= '0;
                end

                if (done_pulse[engine]) begin
                    live_q[engine]    <= 1'b0;
                    ended_q[engine]   <= 1'b1;
                    pending_q[engine] <= '0;
                end

                if (loaded) begin
                    live_q[engine]         <= 1'b1;
                    ended_q[engine]        <= 1'b0;
                    empty_q[engine]        <= descriptor_bursts == 16'd0;
                    final_issued_q[engine] <= 1'b0;
                    pending_q[engine]      <= '0;
                end
            end
        end
    end

endmodule
