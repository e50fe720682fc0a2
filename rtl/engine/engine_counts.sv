// ============================================================================
// engine_counts.sv : per-context symbol counts, spill queue and dump
// ============================================================================

module engine_counts (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_scan_en,
    input  logic        event_valid,
    input  logic [9:0]  event_context,
    input  logic [4:0]  event_kinds,
    input  logic        error_valid,
    input  logic [1:0]  error_status,
    input  logic [15:0] error_tag,
    input  logic        dump_start,
    output logic [71:0] count_record,
    output logic        count_valid,
    input  logic        count_ready,
    output logic        busy,
    output logic        idle,
    output logic        clear_done,
    input  logic        test_mode,
    input  logic [15:0] bist_local,
    output logic [4:0]  bist_fail
);

    localparam int KINDS        = 5;
    localparam int LAST_ROW     = 115;
    localparam int LAST_CONTEXT = 575;
    localparam int QUEUE_DEPTH  = 16;
    localparam int LATE_PUSHES  = 6;

    // ------------------------------------------------------------------------
    // Stage 0: input registers
    // ------------------------------------------------------------------------

    logic [KINDS-1:0] stage0_kinds;
    logic [9:0]       stage0_context;
    logic             stage0_error;
    logic [1:0]       stage0_status;
    logic [15:0]      stage0_tag;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage0_kinds <= '0;
            stage0_error <= 1'b0;
        end else begin
            stage0_kinds <= event_valid ? event_kinds : '0;
            stage0_error <= error_valid;
        end
    end

    always_ff @(posedge clk) begin
        stage0_context <= event_context;
        stage0_status  <= error_status;
        stage0_tag     <= error_tag;
    end

    // Row and field of the context. Multiplying by 205 / 1024 gives the exact
    // quotient by 5 for every context, and because 16 leaves 1 modulo 5, the
    // field is the sum of the context's nibbles modulo 5. Both are shallow
    // enough for one cycle, unlike a subtraction of the row times 5.
    logic [6:0] stage0_row;
    logic [5:0] nibble_sum;
    logic [2:0] stage0_field;

    assign stage0_row   = 7'((18'(stage0_context) * 18'd205) >> 10);
    assign nibble_sum   = 6'(stage0_context[3:0]) + 6'(stage0_context[7:4])
                        + 6'(stage0_context[9:8]);
    assign stage0_field = 3'(nibble_sum % 6'd5);

    // ------------------------------------------------------------------------
    // Post-reset clear and dump control
    // ------------------------------------------------------------------------

    logic       clearing;
    logic       clear_finish;
    logic [6:0] clear_row;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            clearing     <= 1'b1;
            clear_finish <= 1'b0;
            clear_row    <= '0;
            clear_done   <= 1'b0;
        end else begin
            clear_finish <= clearing & (clear_row == 7'(LAST_ROW));
            clear_done   <= clear_finish;
            if (clearing) begin
                clear_row <= clear_row + 7'd1;
                if (clear_row == 7'(LAST_ROW)) begin
                    clearing <= 1'b0;
                end
            end
        end
    end

    logic       dumping;
    logic [6:0] dump_read_row;
    logic       dump_reads_done;
    logic       dump_issue;
    logic       dump_next_valid;
    logic       dump_current_valid;
    logic [2:0] dump_field;
    logic [9:0] dump_context;
    logic       dump_send;
    logic       dump_current_last;
    logic       dump_move;
    logic       stage1_dump;
    logic       stage2_dump;

    assign dump_issue        = dumping & ~dump_reads_done & ~dump_next_valid
                             & ~stage1_dump & ~stage2_dump;
    assign dump_current_last = (dump_field == 3'd4) | (dump_context == 10'(LAST_CONTEXT));
    assign dump_move         = dump_next_valid & (~dump_current_valid | (dump_send & dump_current_last));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            dumping            <= 1'b0;
            dump_read_row      <= '0;
            dump_reads_done    <= 1'b0;
            dump_next_valid    <= 1'b0;
            dump_current_valid <= 1'b0;
            dump_field         <= '0;
            dump_context       <= '0;
        end else begin
            if (dump_start) begin
                dumping         <= 1'b1;
                dump_read_row   <= '0;
                dump_reads_done <= 1'b0;
                dump_context    <= '0;
            end

            if (dump_issue) begin
                dump_read_row <= dump_read_row + 7'd1;
                if (dump_read_row == 7'(LAST_ROW)) begin
                    dump_reads_done <= 1'b1;
                end
            end

            if (stage2_dump) begin
                dump_next_valid <= 1'b1;
            end else if (dump_move) begin
                dump_next_valid <= 1'b0;
            end

            if (dump_send) begin
                dump_context <= dump_context + 10'd1;
                dump_field   <= dump_current_last ? 3'd0 : dump_field + 3'd1;
                if (dump_context == 10'(LAST_CONTEXT)) begin
                    dumping <= 1'b0;
                end
            end

            if (dump_move) begin
                dump_current_valid <= 1'b1;
            end else if (dump_send && dump_current_last) begin
                dump_current_valid <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Stage 1: read, unless an update of the same row is still in flight
    // ------------------------------------------------------------------------

    logic [KINDS-1:0] stage1_kinds;
    logic [6:0]       stage1_row;
    logic [2:0]       stage1_field;
    logic [9:0]       stage1_context;
    logic             stage1_error;
    logic [1:0]       stage1_status;
    logic [15:0]      stage1_tag;

    logic [KINDS-1:0] stage2_kinds;
    logic [6:0]       stage2_row;
    logic [KINDS-1:0] stage3_kinds;
    logic [6:0]       stage3_row;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage1_kinds <= '0;
            stage1_error <= 1'b0;
            stage1_dump  <= 1'b0;
        end else begin
            stage1_kinds <= stage0_kinds;
            stage1_error <= stage0_error;
            stage1_dump  <= dump_issue;
        end
    end

    always_ff @(posedge clk) begin
        stage1_row     <= dump_issue ? dump_read_row : stage0_row;
        stage1_field   <= stage0_field;
        stage1_context <= stage0_context;
        stage1_status  <= stage0_status;
        stage1_tag     <= stage0_tag;
    end

    // The update one stage ahead has not written yet, and the one two stages
    // ahead writes in this cycle. A row held by either is taken from that
    // update's image instead of the RAM, so no row is read while it is written.
    logic [KINDS-1:0] hit_next;
    logic [KINDS-1:0] hit_history;
    logic [KINDS-1:0] read_enable;

    assign hit_next    = stage1_kinds & stage2_kinds & {KINDS{stage2_row == stage1_row}};
    assign hit_history = stage1_kinds & stage3_kinds & {KINDS{stage3_row == stage1_row}};
    assign read_enable = (stage1_kinds & ~hit_next & ~hit_history) | {KINDS{stage1_dump}};

    // ------------------------------------------------------------------------
    // Stage 2: increment with forwarding
    // ------------------------------------------------------------------------

    logic [2:0]       stage2_field;
    logic [9:0]       stage2_context;
    logic             stage2_error;
    logic [1:0]       stage2_status;
    logic [15:0]      stage2_tag;
    logic [KINDS-1:0] stage2_hit_next;
    logic [KINDS-1:0] stage2_hit_history;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage2_kinds <= '0;
            stage2_error <= 1'b0;
            stage2_dump  <= 1'b0;
        end else begin
            stage2_kinds <= stage1_kinds;
            stage2_error <= stage1_error;
            stage2_dump  <= stage1_dump;
        end
    end

    always_ff @(posedge clk) begin
        stage2_row         <= stage1_row;
        stage2_field       <= stage1_field;
        stage2_context     <= stage1_context;
        stage2_status      <= stage1_status;
        stage2_tag         <= stage1_tag;
        stage2_hit_next    <= hit_next;
        stage2_hit_history <= hit_history;
    end

    logic [63:0]      read_data     [KINDS];
    logic [59:0]      stage3_image  [KINDS];
    logic [59:0]      history_image [KINDS];
    logic [59:0]      updated_image [KINDS];
    logic [KINDS-1:0] spill;

    for (genvar kind = 0; kind < KINDS; kind++) begin : g_update
        logic [59:0] base;
        logic [11:0] count;
        logic        full;

        always_comb begin
            if (stage2_hit_next[kind]) begin
                base = stage3_image[kind];
            end else if (stage2_hit_history[kind]) begin
                base = history_image[kind];
            end else begin
                base = read_data[kind][59:0];
            end
        end

        // A counter that would reach 4095 restarts at zero and spills.
        assign count       = base[12 * stage2_field +: 12];
        assign full        = count == 12'd4094;
        assign spill[kind] = stage2_kinds[kind] & full;

        // A dump read passes through unchanged. It never meets an event in
        // the pipeline, so no forwarding hit can select another base.
        always_comb begin
            updated_image[kind] = base;
            for (int field = 0; field < 5; field++) begin
                if (stage2_kinds[kind] && stage2_field == 3'(field)) begin
                    updated_image[kind][12 * field +: 12] = full ? 12'd0 : count + 12'd1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Stage 3: write, and the image history behind it
    // ------------------------------------------------------------------------

    // During a dump, stage3_image holds the next row and history_image the
    // row being sent, and the rows read are written back as zero.
    logic stage3_zero;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage3_kinds <= '0;
            stage3_zero  <= 1'b0;
        end else begin
            stage3_kinds <= stage2_kinds;
            stage3_zero  <= clearing | stage2_dump;
        end
    end

    always_ff @(posedge clk) begin
        stage3_row <= clearing ? clear_row : stage2_row;
    end

    // Both images of a kind only change with an update of that kind or a
    // dump step, so each runs on its own gated clock.
    for (genvar kind = 0; kind < KINDS; kind++) begin : g_image
        logic        image_clk;
        logic        history_clk;
        logic [59:0] image;
        logic [59:0] history;

        cdec_clock_gate u_image_gate (
            .clk         (clk),
            .enable      (stage2_dump | stage2_kinds[kind]),
            .test_enable (test_scan_en),
            .gated_clk   (image_clk)
        );

        cdec_clock_gate u_history_gate (
            .clk         (clk),
            .enable      (stage3_kinds[kind] | dump_move),
            .test_enable (test_scan_en),
            .gated_clk   (history_clk)
        );

        always_ff @(posedge image_clk) begin
            image <= updated_image[kind];
        end

        always_ff @(posedge history_clk) begin
            history <= image;
        end

        assign stage3_image[kind]  = image;
        assign history_image[kind] = history;
    end

    // ------------------------------------------------------------------------
    // Count RAMs
    // ------------------------------------------------------------------------

    logic [KINDS-1:0] write_enable;
    logic [63:0]      write_data [KINDS];

    assign write_enable = stage3_kinds | {KINDS{stage3_zero}};

    for (genvar kind = 0; kind < KINDS; kind++) begin : g_write_data
        assign write_data[kind] = {4'd0, stage3_image[kind] & {60{~stage3_zero}}};
    end

    engine_regfile_128x64 u_count0 (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .bist_command  (bist_local),
        .bist_fail     (bist_fail[0]),
        .read_enable   (read_enable[0]),
        .read_address  (stage1_row),
        .read_data     (read_data[0]),
        .write_enable  (write_enable[0]),
        .write_address (stage3_row),
        .write_data    (write_data[0]),
        .write_mask    ({64{1'b1}})
    );

    engine_regfile_128x64 u_count1 (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .bist_command  (bist_local),
        .bist_fail     (bist_fail[1]),
        .read_enable   (read_enable[1]),
        .read_address  (stage1_row),
        .read_data     (read_data[1]),
        .write_enable  (write_enable[1]),
        .write_address (stage3_row),
        .write_data    (write_data[1]),
        .write_mask    ({64{1'b1}})
    );

    engine_regfile_128x64 u_count2 (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .bist_command  (bist_local),
        .bist_fail     (bist_fail[2]),
        .read_enable   (read_enable[2]),
        .read_address  (stage1_row),
        .read_data     (read_data[2]),
        .write_enable  (write_enable[2]),
        .write_address (stage3_row),
        .write_data    (write_data[2]),
        .write_mask    ({64{1'b1}})
    );

    engine_regfile_128x64 u_count3 (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .bist_command  (bist_local),
        .bist_fail     (bist_fail[3]),
        .read_enable   (read_enable[3]),
        .read_address  (stage1_row),
        .read_data     (read_data[3]),
        .write_enable  (write_enable[3]),
        .write_address (stage3_row),
        .write_data    (write_data[3]),
        .write_mask    ({64{1'b1}})
    );

    engine_regfile_128x64 u_count4 (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .bist_command  (bist_local),
        .bist_fail     (bist_fail[4]),
        .read_enable   (read_enable[4]),
        .read_address  (stage1_row),
        .read_data     (read_data[4]),
        .write_enable  (write_enable[4]),
        .write_address (stage3_row),
        .write_data    (write_data[4]),
        .write_mask    ({64{1'b1}})
    );

    // ------------------------------------------------------------------------
    // Record stage
    // ------------------------------------------------------------------------

    // A spill of kind 3 and kind 4 from one event and an error record can
    // all arrive in one cycle, and are queued in that order.
    logic        push_low;
    logic        push_high;
    logic        push_error;
    logic [2:0]  low_kind;
    logic [9:0]  record_context;
    logic [1:0]  record_status;
    logic [15:0] record_tag;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            push_low   <= 1'b0;
            push_high  <= 1'b0;
            push_error <= 1'b0;
        end else begin
            push_low   <= |spill[3:0];
            push_high  <= spill[4];
            push_error <= stage2_error;
        end
    end

    always_ff @(posedge clk) begin
        low_kind       <= {1'b0, spill[3] | spill[2], spill[3] | spill[1]};
        record_context <= stage2_context;
        record_status  <= stage2_status;
        record_tag     <= stage2_tag;
    end

    // ------------------------------------------------------------------------
    // Record queue
    // ------------------------------------------------------------------------

    // Entry: [19] error, [18:3] context or tile tag, [2:0] kind or status.
    logic [19:0] queue_entries [0:QUEUE_DEPTH-1];
    logic [3:0]  queue_write;
    logic [3:0]  queue_read;
    logic [4:0]  queue_count;
    logic        queue_send;
    logic [19:0] low_entry;
    logic [19:0] high_entry;
    logic [19:0] error_entry;

    assign low_entry   = {1'b0, 6'd0, record_context, low_kind};
    assign high_entry  = {1'b0, 6'd0, record_context, 3'd4};
    assign error_entry = {1'b1, record_tag, 1'b0, record_status};

    // The three pushes of one cycle go to consecutive entries, and an entry
    // is clocked only when one of them lands on it. The enables are decoded
    // from the write pointer and the push flags directly, not from the summed
    // positions, to keep the adders off the clock-gate enable path.
    logic [QUEUE_DEPTH-1:0] write_slot;

    assign write_slot = QUEUE_DEPTH'(1) << queue_write;

    for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : g_queue
        logic        gated_clk;
        logic        slot_0;
        logic        slot_1;
        logic        slot_2;
        logic        low_here;
        logic        high_here;
        logic        error_here;
        logic [19:0] stored;

        assign slot_0     = write_slot[index];
        assign slot_1     = write_slot[(index + QUEUE_DEPTH - 1) % QUEUE_DEPTH];
        assign slot_2     = write_slot[(index + QUEUE_DEPTH - 2) % QUEUE_DEPTH];
        assign low_here   = push_low & slot_0;
        assign high_here  = push_high & (push_low ? slot_1 : slot_0);
        assign error_here = push_error & ((push_low & push_high & slot_2)
                                        | ((push_low ^ push_high) & slot_1)
                                        | (~push_low & ~push_high & slot_0));

        cdec_clock_gate u_gate (
            .clk         (clk),
            .enable      (low_here | high_here | error_here),
            .test_enable (test_scan_en),
            .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk) begin
            if (error_here) begin
                stored <= error_entry;
            end else if (high_here) begin
                stored <= high_entry;
            end else begin
                stored <= low_entry;
            end
        end

        assign queue_entries[index] = stored;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            queue_write <= '0;
            queue_read  <= '0;
            queue_count <= '0;
        end else begin
            queue_write <= queue_write + 4'(push_low) + 4'(push_high) + 4'(push_error);
            if (queue_send) begin
                queue_read <= queue_read + 4'd1;
            end
            queue_count <= queue_count + 5'(push_low) + 5'(push_high) + 5'(push_error)
                         - 5'(queue_send);
        end
    end

    // ------------------------------------------------------------------------
    // Count port
    // ------------------------------------------------------------------------

    logic        ready;
    logic [19:0] head;
    logic [71:0] queue_record;
    logic [71:0] dump_record;

    assign head       = queue_entries[queue_read];
    assign queue_send = ready & (queue_count != 5'd0);
    assign dump_send  = ready & (queue_count == 5'd0) & dump_current_valid;

    always_comb begin
        if (head[19]) begin
            queue_record = {2'd2, 52'd0, head[1:0], head[18:3]};
        end else begin
            queue_record = {2'd1, head[12:3], 45'd0, head[2:0], 12'hFFF};
        end

        dump_record = {2'd0, dump_context, 60'd0};
        for (int kind = 0; kind < KINDS; kind++) begin
            dump_record[12 * kind +: 12] = history_image[kind][12 * dump_field +: 12];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ready       <= 1'b0;
            count_valid <= 1'b0;
        end else begin
            ready       <= count_ready;
            count_valid <= queue_send | dump_send;
        end
    end

    logic record_clk;

    cdec_clock_gate u_record_gate (
        .clk         (clk),
        .enable      (queue_send | dump_send),
        .test_enable (test_scan_en),
        .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk) begin
        count_record <= queue_send ? queue_record : dump_record;
    end

    // ------------------------------------------------------------------------
    // Busy and idle
    // ------------------------------------------------------------------------

    // Busy keeps room for the most records that the events in the pipeline,
    // the event at the inputs and the two events that may still follow busy
    // can produce (LATE_PUSHES, three records each).
    function automatic logic [1:0] records(input logic [KINDS-1:0] kinds, input logic error);
        records = 2'(|kinds[3:0]) + 2'(kinds[4]) + 2'(error);
    endfunction

    logic [5:0] queue_demand;
    logic       queue_nearly_full;

    assign queue_demand = 6'(queue_count) + 6'(push_low) + 6'(push_high) + 6'(push_error)
                        + 6'(records(event_valid ? event_kinds : '0, error_valid))
                        + 6'(records(stage0_kinds, stage0_error))
                        + 6'(records(stage1_kinds, stage1_error))
                        + 6'(records(stage2_kinds, stage2_error))
                        + 6'(LATE_PUSHES);

    assign queue_nearly_full = queue_demand > 6'(QUEUE_DEPTH);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            busy <= 1'b1;
        end else begin
            busy <= clearing | clear_finish | dump_start | dumping | queue_nearly_full;
        end
    end

    assign idle = ~(event_valid | error_valid
                  | (|stage0_kinds) | stage0_error
                  | (|stage1_kinds) | stage1_error | stage1_dump
                  | (|stage2_kinds) | stage2_error | stage2_dump
                  | (|stage3_kinds) | stage3_zero | push_low | push_high | push_error
                  | clearing | clear_finish | dumping);

endmodule
