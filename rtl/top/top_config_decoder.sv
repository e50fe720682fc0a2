// ============================================================================
// top_config_decoder.sv : configuration packets, holds and engine writes
// ============================================================================

module top_config_decoder #(
    parameter int ENGINES = 6
) (
    input  logic               clk,
    input  logic               rst_n,

    input  logic [31:0]        config_data,
    input  logic               config_valid,
    output logic               config_ready,
    input  logic               link_open,

    output logic [ENGINES-1:0] broadcast_valid,
    output logic [11:0]        broadcast_address,
    output logic [31:0]        broadcast_data,

    input  logic [ENGINES-1:0] done_pulse,
    input  logic [ENGINES-1:0] engine_quiet,

    output logic               descriptor_valid,
    output logic [2:0]         descriptor_engine,
    output logic [33:0]        descriptor_address,
    output logic [15:0]        descriptor_bursts,

    output logic               bist_start,
    input  logic               bist_running,
    input  logic               merge_done,
    output logic               ports_open
);

    localparam logic [3:0] OP_TABLE_ROW    = 4'd1;
    localparam logic [3:0] OP_QUANT        = 4'd2;
    localparam logic [3:0] OP_TILE_START   = 4'd3;
    localparam logic [3:0] OP_END_OF_FRAME = 4'd4;
    localparam logic [3:0] OP_BIST_START   = 4'd5;

    localparam logic [11:0] ADDRESS_TILE_START = 12'h500;
    localparam logic [11:0] ADDRESS_DUMP       = 12'h501;

    typedef enum logic [1:0] {
        WAIT_HEADER,
        TAKE_HEADER,
        TAKE_PAYLOAD,
        COMMIT_ROW
    } state_t;

    state_t             state;
    state_t             state_next;
    logic               ready_q;
    logic               accept;
    logic [ENGINES-1:0] busy_q;
    logic [ENGINES-1:0] ended_q;
    logic               merge_running_q;

    // The port's ready is ready_q gated by the raw reset pin, and the
    // synchronized reset reaches this decoder five edges after the pin
    // falls. A word is taken only with the gate open, so the decoder keeps
    // exactly the words that completed their handshake at the port.
    assign accept       = config_valid & ready_q & link_open;
    assign config_ready = ready_q;

    // ------------------------------------------------------------------------
    // Header on the link
    // ------------------------------------------------------------------------

    logic [3:0]         link_opcode;
    logic [ENGINES-1:0] link_mask;
    logic [ENGINES-1:0] link_engine;
    logic               held;

    assign link_opcode = config_data[31:28];
    assign link_mask   = config_data[20 +: ENGINES];

    for (genvar engine = 0; engine < ENGINES; engine++) begin : g_link_engine
        assign link_engine[engine] = config_data[26:24] == 3'(engine);
    end

    // The header is looked at while ready is low and taken only once its
    // packet can take effect, so config_ready stays a flop. Nothing but this
    // decoder sets a hold, so a hold seen clear stays clear until the header
    // is taken. bist_start covers the cycle before the controller raises
    // bist_running.
    logic bist_busy;

    assign bist_busy = bist_start | bist_running;

    always_comb begin
        case (link_opcode)
            OP_TABLE_ROW:    held = (|(busy_q & link_mask)) | bist_busy | merge_running_q;
            OP_QUANT:        held = bist_busy;
            OP_TILE_START:   held = (|(busy_q & link_engine)) | bist_busy | merge_running_q;
            OP_END_OF_FRAME: held = (|busy_q) | bist_busy | merge_running_q;
            OP_BIST_START:   held = (|busy_q) | bist_busy | merge_running_q;
            default:         held = 1'b0;
        endcase
    end

    // ------------------------------------------------------------------------
    // Header of the current packet
    // ------------------------------------------------------------------------

    // Mask bits of engines that are not built are not stored. The engine
    // field [26:24] is kept whole so that a TILE_START for such an engine
    // matches none and is dropped.
    localparam int FIELD_TOP = (ENGINES > 7) ? 19 + ENGINES : 26;

    logic [FIELD_TOP:20] header_field_q;
    logic [17:0]         header_lower_q;
    logic [3:0]          opcode;
    logic [ENGINES-1:0]  engine_mask;
    logic [1:0]          table_select;
    logic [ENGINES-1:0]  tile_engine;
    logic                table_dropped;
    logic [1:0]          word_index;
    logic                last_word;

    assign engine_mask   = header_field_q[20 +: ENGINES];
    assign table_select  = header_lower_q[17:16];
    assign table_dropped = table_select == 2'd3;

    for (genvar engine = 0; engine < ENGINES; engine++) begin : g_tile_engine
        assign tile_engine[engine] = header_field_q[26:24] == 3'(engine);
    end

    assign last_word = (opcode == OP_TABLE_ROW) ? (word_index == ((table_select == 2'd2) ? 2'd1 : 2'd3))
                     : (opcode == OP_TILE_START) ? (word_index == 2'd1)
                     : 1'b1;

    // ------------------------------------------------------------------------
    // Packet state
    // ------------------------------------------------------------------------

    logic take_header;
    logic take_payload;

    assign take_header  = state == TAKE_HEADER && accept;
    assign take_payload = state == TAKE_PAYLOAD && accept;

    always_comb begin
        state_next = state;
        case (state)
            WAIT_HEADER: begin
                if (config_valid && !held && ports_open) begin
                    state_next = TAKE_HEADER;
                end
            end
            TAKE_HEADER: begin
                if (accept) begin
                    if (link_opcode == OP_TABLE_ROW || link_opcode == OP_QUANT || link_opcode == OP_TILE_START) begin
                        state_next = TAKE_PAYLOAD;
                    end else begin
                        state_next = WAIT_HEADER;
                    end
                end
            end
            TAKE_PAYLOAD: begin
                if (accept && last_word) begin
                    if (opcode == OP_TABLE_ROW && !table_dropped) begin
                        state_next = COMMIT_ROW;
                    end else begin
                        state_next = WAIT_HEADER;
                    end
                end
            end
            COMMIT_ROW: begin
                state_next = WAIT_HEADER;
            end
        endcase
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state      <= WAIT_HEADER;
            ready_q    <= 1'b0;
            word_index <= '0;
        end else begin
            state   <= state_next;
            ready_q <= state_next == TAKE_HEADER || state_next == TAKE_PAYLOAD;
            if (take_header) begin
                word_index <= '0;
            end else if (take_payload) begin
                word_index <= word_index + 2'd1;
            end
        end
    end

    logic [31:6] tile_address_low_q;

    always_ff @(posedge clk) begin
        if (take_header) begin
            opcode         <= config_data[31:28];
            header_field_q <= config_data[FIELD_TOP:20];
            header_lower_q <= config_data[17:0];
        end
        if (take_payload && opcode == OP_TILE_START && word_index == 2'd0) begin
            tile_address_low_q <= config_data[31:6];
        end
    end

    // ------------------------------------------------------------------------
    // Engine writes
    // ------------------------------------------------------------------------

    logic take_end_of_frame;

    assign take_end_of_frame = take_header && link_opcode == OP_END_OF_FRAME;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            broadcast_valid <= '0;
        end else if (take_payload && opcode == OP_TABLE_ROW) begin
            broadcast_valid <= table_dropped ? '0 : engine_mask;
        end else if (take_payload && opcode == OP_QUANT) begin
            broadcast_valid <= engine_mask;
        end else if (take_payload && opcode == OP_TILE_START && last_word) begin
            broadcast_valid <= tile_engine;
        end else if (state == COMMIT_ROW) begin
            broadcast_valid <= engine_mask;
        end else if (take_end_of_frame) begin
            broadcast_valid <= '1;
        end else begin
            broadcast_valid <= '0;
        end
    end

    // Row commits and dumps leave the data bus as it was, since the engines
    // ignore it for those addresses.
    always_ff @(posedge clk) begin
        if (take_payload && opcode == OP_TABLE_ROW) begin
            broadcast_address <= {10'h000, word_index};
            broadcast_data    <= config_data;
        end else if (take_payload && opcode == OP_QUANT) begin
            broadcast_address <= {7'h20, header_lower_q[4:0]};
            broadcast_data    <= config_data;
        end else if (take_payload && opcode == OP_TILE_START) begin
            broadcast_address <= ADDRESS_TILE_START;
            broadcast_data    <= {16'h0000, header_lower_q[15:0]};
        end else if (state == COMMIT_ROW) begin
            broadcast_address <= {2'b00, table_select + 2'd1, header_lower_q[7:0]};
        end else if (take_end_of_frame) begin
            broadcast_address <= ADDRESS_DUMP;
        end
    end

    // ------------------------------------------------------------------------
    // Tile descriptor
    // ------------------------------------------------------------------------

    logic take_tile_end;

    assign take_tile_end = take_payload && opcode == OP_TILE_START && last_word;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            descriptor_valid <= 1'b0;
        end else begin
            descriptor_valid <= take_tile_end && (|tile_engine);
        end
    end

    always_ff @(posedge clk) begin
        if (take_tile_end) begin
            descriptor_engine  <= header_field_q[26:24];
            descriptor_address <= {config_data[23:16], tile_address_low_q};
            descriptor_bursts  <= config_data[15:0];
        end
    end

    // ------------------------------------------------------------------------
    // Busy marks
    // ------------------------------------------------------------------------

    // An engine is busy from reset, and from the cycle its TILE_START header
    // is taken, until its done pulse has been seen and no read beat is left
    // for it.
    logic take_tile_start;

    assign take_tile_start = take_header && link_opcode == OP_TILE_START;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            busy_q  <= '1;
            ended_q <= '0;
        end else begin
            for (int engine = 0; engine < ENGINES; engine++) begin
                if (take_tile_start && link_engine[engine]) begin
                    busy_q[engine]  <= 1'b1;
                    ended_q[engine] <= 1'b0;
                end else begin
                    if (done_pulse[engine]) begin
                        ended_q[engine] <= 1'b1;
                    end
                    if (ended_q[engine] && engine_quiet[engine]) begin
                        busy_q[engine]  <= 1'b0;
                        ended_q[engine] <= 1'b0;
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // BIST, merge and port opening
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bist_start      <= 1'b0;
            merge_running_q <= 1'b0;
            ports_open      <= 1'b0;
        end else begin
            bist_start <= take_header && link_opcode == OP_BIST_START;
            if (take_end_of_frame) begin
                merge_running_q <= 1'b1;
            end else if (merge_done) begin
                merge_running_q <= 1'b0;
            end
            if (!(|busy_q)) begin
                ports_open <= 1'b1;
            end
        end
    end

endmodule
