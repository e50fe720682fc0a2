// ============================================================================
// engine_token_walker.sv : block headers, token tree and tile sequencing
// ============================================================================

module engine_token_walker (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_scan_en,

    // Configuration
    input  logic         tile_start,
    input  logic [15:0]  tile_tag,
    input  logic         cache_invalidate,
    output logic         tile_ended,

    // Bitstream
    output logic         tile_active,
    output logic         flush,
    output logic         decoder_start,
    output logic         decide,
    output logic [7:0]   probability_zero,
    output logic [7:0]   probability_one,
    input  logic         decision,
    input  logic         window_ready,
    input  logic         out_of_data,
    input  logic [1:0]   end_status,

    // Counts
    output logic         event_valid,
    output logic [9:0]   event_context,
    output logic [4:0]   event_kinds,
    output logic         error_valid,
    output logic [1:0]   error_status,
    output logic [15:0]  error_tag,
    input  logic         counts_busy,

    // Dequantizer
    output logic         token_valid,
    output logic [9:0]   token_position,
    output logic [14:0]  token_magnitude,
    output logic         token_sign,
    output logic         token_dc,
    output logic [2:0]   token_segment,
    output logic         token_plane_type,
    output logic         token_tx32,
    output logic         beat_valid,
    output logic [63:0]  beat_data,
    input  logic         nearly_full,

    // Probability memory
    output logic         prob_enable,
    output logic [7:0]   prob_address,
    input  logic [71:0]  prob_data,

    // Scan memory
    output logic         scan_enable,
    output logic [7:0]   scan_address,
    input  logic [119:0] scan_data,

    // Pareto memory
    output logic         pareto_enable,
    output logic [7:0]   pareto_address,
    input  logic [63:0]  pareto_data,

    // Above nonzero flags
    output logic         above_read,
    output logic [5:0]   above_read_address,
    input  logic [63:0]  above_data,
    output logic         above_write,
    output logic [5:0]   above_write_address,
    output logic [63:0]  above_write_data,
    output logic [63:0]  above_write_mask,

    // Token caches
    output logic         token_read,
    output logic [5:0]   token_address_a,
    output logic [5:0]   token_address_b,
    input  logic [63:0]  token_data_a,
    input  logic [63:0]  token_data_b,
    output logic         token_write,
    output logic [5:0]   token_write_address,
    output logic [63:0]  token_write_data,
    output logic [63:0]  token_write_mask
);

    // ------------------------------------------------------------------------
    // Decision descriptors
    // ------------------------------------------------------------------------

    localparam logic [3:0] KIND_HEADER    = 4'd0;
    localparam logic [3:0] KIND_NODE0     = 4'd1;
    localparam logic [3:0] KIND_NODE1     = 4'd2;
    localparam logic [3:0] KIND_NODE2     = 4'd3;
    localparam logic [3:0] KIND_NODE3     = 4'd4;
    localparam logic [3:0] KIND_NODE4     = 4'd5;
    localparam logic [3:0] KIND_NODE5     = 4'd6;
    localparam logic [3:0] KIND_NODE6     = 4'd7;
    localparam logic [3:0] KIND_NODE7     = 4'd8;
    localparam logic [3:0] KIND_NODE8     = 4'd9;
    localparam logic [3:0] KIND_NODE9     = 4'd10;
    localparam logic [3:0] KIND_NODE10    = 4'd11;
    localparam logic [3:0] KIND_EXTRA     = 4'd12;
    localparam logic [3:0] KIND_SIGN      = 4'd13;
    localparam logic [3:0] KIND_BLOCK_END = 4'd14;
    localparam logic [3:0] KIND_TILE_END  = 4'd15;

    localparam logic [3:0] TOKEN_ONE   = 4'd1;
    localparam logic [3:0] TOKEN_TWO   = 4'd2;
    localparam logic [3:0] TOKEN_THREE = 4'd3;
    localparam logic [3:0] TOKEN_FOUR  = 4'd4;
    localparam logic [3:0] TOKEN_CAT1  = 4'd5;
    localparam logic [3:0] TOKEN_CAT2  = 4'd6;
    localparam logic [3:0] TOKEN_CAT3  = 4'd7;
    localparam logic [3:0] TOKEN_CAT4  = 4'd8;
    localparam logic [3:0] TOKEN_CAT5  = 4'd9;
    localparam logic [3:0] TOKEN_CAT6  = 4'd10;

    // Reasons for a block end, held in the step field
    localparam logic [5:0] END_BY_EOB  = 6'd0;
    localparam logic [5:0] END_BY_LAST = 6'd1;
    localparam logic [5:0] END_BY_SKIP = 6'd2;

    localparam logic [5:0] STEP_SKIP = 6'd32;

    typedef struct packed {
        logic [3:0]  kind;
        logic [5:0]  step;
        logic        first;
        logic        block_first;
        logic [3:0]  token;
        logic [13:0] extra;
        logic [2:0]  previous_energy;
        logic [5:0]  context_index;
        logic [23:0] probs;
    } decision_t;

    typedef struct packed {
        decision_t  decision;
        logic [7:0] probability;
        logic       ready;
    } candidate_t;

    // End-of-tile field of a block header, the first decision of a tile
    localparam decision_t  HEADER_START     = '0;
    localparam candidate_t HEADER_CANDIDATE = {HEADER_START, 8'd128, 1'b1};

    function automatic logic [2:0] energy_class(input logic [3:0] token);
        case (token)
            TOKEN_ONE:                            return 3'd1;
            TOKEN_TWO:                            return 3'd2;
            TOKEN_THREE, TOKEN_FOUR:              return 3'd3;
            TOKEN_CAT1, TOKEN_CAT2:               return 3'd4;
            TOKEN_CAT3, TOKEN_CAT4, TOKEN_CAT5,
            TOKEN_CAT6:                           return 3'd5;
            default:                              return 3'd0;
        endcase
    endfunction

    // Tokens up to four are their own magnitude
    function automatic logic [14:0] token_base(input logic [3:0] token);
        case (token)
            TOKEN_CAT1: return 15'd5;
            TOKEN_CAT2: return 15'd7;
            TOKEN_CAT3: return 15'd11;
            TOKEN_CAT4: return 15'd19;
            TOKEN_CAT5: return 15'd35;
            TOKEN_CAT6: return 15'd67;
            default:    return 15'(token);
        endcase
    endfunction

    // Extra-bit probabilities of 8-bit video, by category and bits still to
    // read after this one
    function automatic logic [7:0] extra_probability(input logic [3:0] token,
                                                     input logic [3:0] step);
        case (token)
            TOKEN_CAT1: return 8'd159;
            TOKEN_CAT2: return step[0] ? 8'd165 : 8'd145;
            TOKEN_CAT3: begin
                case (step[1:0])
                    2'd2:    return 8'd173;
                    2'd1:    return 8'd148;
                    default: return 8'd140;
                endcase
            end
            TOKEN_CAT4: begin
                case (step[1:0])
                    2'd3:    return 8'd176;
                    2'd2:    return 8'd155;
                    2'd1:    return 8'd140;
                    default: return 8'd135;
                endcase
            end
            TOKEN_CAT5: begin
                case (step[2:0])
                    3'd4:    return 8'd180;
                    3'd3:    return 8'd157;
                    3'd2:    return 8'd141;
                    3'd1:    return 8'd134;
                    default: return 8'd130;
                endcase
            end
            default: begin
                case (step)
                    4'd13, 4'd12, 4'd11: return 8'd254;
                    4'd10:               return 8'd252;
                    4'd9:                return 8'd249;
                    4'd8:                return 8'd243;
                    4'd7:                return 8'd230;
                    4'd6:                return 8'd196;
                    4'd5:                return 8'd177;
                    4'd4:                return 8'd153;
                    4'd3:                return 8'd140;
                    4'd2:                return 8'd133;
                    4'd1:                return 8'd130;
                    default:             return 8'd129;
                endcase
            end
        endcase
    endfunction

    // Next decision after one outcome, before its probability is known
    function automatic decision_t successor(input decision_t current,
                                            input logic      outcome,
                                            input logic      last);
        decision_t next;
        next             = current;
        next.first       = 1'b0;
        next.block_first = 1'b0;
        case (current.kind)
            KIND_HEADER: begin
                if (current.step == 6'd0 && outcome) begin
                    next.kind = KIND_TILE_END;
                end else if (current.step == STEP_SKIP) begin
                    if (outcome) begin
                        next.kind = KIND_BLOCK_END;
                        next.step = END_BY_SKIP;
                    end else begin
                        next.kind        = KIND_NODE0;
                        next.first       = 1'b1;
                        next.block_first = 1'b1;
                    end
                end else begin
                    next.step = current.step + 6'd1;
                end
            end
            KIND_NODE0: begin
                if (outcome) begin
                    next.kind = KIND_NODE1;
                end else begin
                    next.kind = KIND_BLOCK_END;
                    next.step = END_BY_EOB;
                end
            end
            KIND_NODE1: begin
                if (outcome) begin
                    next.kind = KIND_NODE2;
                end else if (last) begin
                    next.kind = KIND_BLOCK_END;
                    next.step = END_BY_LAST;
                end else begin
                    next.kind            = KIND_NODE1;
                    next.first           = 1'b1;
                    next.previous_energy = 3'd0;
                end
            end
            KIND_NODE2: begin
                if (outcome) begin
                    next.kind = KIND_NODE3;
                end else begin
                    next.kind  = KIND_SIGN;
                    next.token = TOKEN_ONE;
                end
            end
            KIND_NODE3: begin
                next.kind = outcome ? KIND_NODE6 : KIND_NODE4;
            end
            KIND_NODE4: begin
                if (outcome) begin
                    next.kind = KIND_NODE5;
                end else begin
                    next.kind  = KIND_SIGN;
                    next.token = TOKEN_TWO;
                end
            end
            KIND_NODE5: begin
                next.kind  = KIND_SIGN;
                next.token = outcome ? TOKEN_FOUR : TOKEN_THREE;
            end
            KIND_NODE6: begin
                next.kind = outcome ? KIND_NODE8 : KIND_NODE7;
            end
            KIND_NODE7: begin
                next.kind  = KIND_EXTRA;
                next.token = outcome ? TOKEN_CAT2 : TOKEN_CAT1;
                next.step  = outcome ? 6'd1 : 6'd0;
                next.extra = 14'd0;
            end
            KIND_NODE8: begin
                next.kind = outcome ? KIND_NODE10 : KIND_NODE9;
            end
            KIND_NODE9: begin
                next.kind  = KIND_EXTRA;
                next.token = outcome ? TOKEN_CAT4 : TOKEN_CAT3;
                next.step  = outcome ? 6'd3 : 6'd2;
                next.extra = 14'd0;
            end
            KIND_NODE10: begin
                next.kind  = KIND_EXTRA;
                next.token = outcome ? TOKEN_CAT6 : TOKEN_CAT5;
                next.step  = outcome ? 6'd13 : 6'd4;
                next.extra = 14'd0;
            end
            KIND_EXTRA: begin
                next.extra = {current.extra[12:0], outcome};
                if (current.step == 6'd0) begin
                    next.kind = KIND_SIGN;
                end else begin
                    next.step = current.step - 6'd1;
                end
            end
            KIND_SIGN: begin
                if (last) begin
                    next.kind = KIND_BLOCK_END;
                    next.step = END_BY_LAST;
                end else begin
                    next.kind            = KIND_NODE0;
                    next.first           = 1'b1;
                    next.previous_energy = energy_class(current.token);
                end
            end
            default: begin
            end
        endcase
        return next;
    endfunction

    // ------------------------------------------------------------------------
    // Tile states
    // ------------------------------------------------------------------------

    typedef enum logic [2:0] {
        STATE_IDLE,
        STATE_CLEAR,
        STATE_DECODE,
        STATE_BLOCK,
        STATE_END,
        STATE_DONE
    } state_t;

    state_t      state;
    logic        block_finish;
    logic [5:0]  clear_row;
    logic [1:0]  tile_status;
    logic [15:0] tag;

    // ------------------------------------------------------------------------
    // Candidates for the next decision
    // ------------------------------------------------------------------------

    candidate_t candidate_zero;
    candidate_t candidate_one;
    decision_t  current;
    logic       current_ready;
    decision_t  next_zero;
    decision_t  next_one;
    decision_t  lookup_zero;
    decision_t  lookup_one;
    candidate_t resolved_zero;
    candidate_t resolved_one;
    logic       current_is_decision;
    logic       current_last;
    logic       advance;
    logic       neighbours_ready;

    assign current             = decision ? candidate_one.decision : candidate_zero.decision;
    assign current_ready       = decision ? candidate_one.ready : candidate_zero.ready;
    assign current_is_decision = current.kind <= KIND_SIGN;
    assign decide              = state == STATE_DECODE && current_ready && window_ready
                                 && !nearly_full && !counts_busy
                                 && (neighbours_ready || !current.first);
    assign advance             = decide && current.first;

    assign probability_zero = candidate_zero.probability;
    assign probability_one  = candidate_one.probability;

    // ------------------------------------------------------------------------
    // Header fields
    // ------------------------------------------------------------------------

    logic [1:0]  header_plane;
    logic [1:0]  header_tx;
    logic        header_ref;
    logic [1:0]  header_scan;
    logic [2:0]  header_segment;
    logic [9:0]  header_x4;
    logic [10:0] header_y4;
    logic [1:0]  plane_used;
    logic        plane_type;
    logic [1:0]  scan_used;
    logic [3:0]  context_set;

    assign plane_used  = header_plane == 2'd3 ? 2'd2 : header_plane;
    assign plane_type  = header_plane != 2'd0;
    assign scan_used   = (header_tx == 2'd3 || header_scan == 2'd3) ? 2'd0 : header_scan;
    assign context_set = {header_tx, plane_type, header_ref};

    // ------------------------------------------------------------------------
    // Effects of the last decision, one cycle after it
    // ------------------------------------------------------------------------

    logic        effect_valid;
    logic [3:0]  effect_kind;
    logic [5:0]  effect_step;
    logic [3:0]  effect_token;
    logic [13:0] effect_extra;
    logic [5:0]  effect_context;
    logic        effect_header;
    logic        effect_leaf;
    logic [2:0]  effect_energy;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            effect_valid <= 1'b0;
        end else begin
            effect_valid <= decide;
        end
    end

    always_ff @(posedge clk) begin
        if (decide) begin
            effect_kind    <= current.kind;
            effect_step    <= current.step;
            effect_token   <= current.token;
            effect_extra   <= current.extra;
            effect_context <= current.context_index;
        end
    end

    assign effect_header = effect_valid && effect_kind == KIND_HEADER;

    always_comb begin
        effect_leaf   = 1'b0;
        effect_energy = 3'd0;
        case (effect_kind)
            KIND_NODE1: begin
                effect_leaf   = !decision;
                effect_energy = 3'd0;
            end
            KIND_NODE2: begin
                effect_leaf   = !decision;
                effect_energy = 3'd1;
            end
            KIND_NODE4: begin
                effect_leaf   = !decision;
                effect_energy = 3'd2;
            end
            KIND_NODE5: begin
                effect_leaf   = 1'b1;
                effect_energy = 3'd3;
            end
            KIND_NODE7: begin
                effect_leaf   = 1'b1;
                effect_energy = 3'd4;
            end
            KIND_NODE9, KIND_NODE10: begin
                effect_leaf   = 1'b1;
                effect_energy = 3'd5;
            end
            default: begin
            end
        endcase
        effect_leaf = effect_leaf && effect_valid;
    end

    // Header fields shift in most significant bit first
    logic set_known;
    logic scan_known;
    logic x4_known;
    logic y4_known;
    logic header_done;

    always_ff @(posedge clk) begin
        if (effect_header) begin
            if (effect_step >= 6'd1 && effect_step <= 6'd2) begin
                header_plane <= {header_plane[0], decision};
            end
            if (effect_step >= 6'd3 && effect_step <= 6'd4) begin
                header_tx <= {header_tx[0], decision};
            end
            if (effect_step == 6'd5) begin
                header_ref <= decision;
            end
            if (effect_step >= 6'd6 && effect_step <= 6'd7) begin
                header_scan <= {header_scan[0], decision};
            end
            if (effect_step >= 6'd8 && effect_step <= 6'd10) begin
                header_segment <= {header_segment[1:0], decision};
            end
            if (effect_step >= 6'd11 && effect_step <= 6'd20) begin
                header_x4 <= {header_x4[8:0], decision};
            end
            if (effect_step >= 6'd21 && effect_step <= 6'd31) begin
                header_y4 <= {header_y4[9:0], decision};
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            set_known   <= 1'b0;
            scan_known  <= 1'b0;
            x4_known    <= 1'b0;
            y4_known    <= 1'b0;
            header_done <= 1'b0;
        end else begin
            set_known  <= effect_header && effect_step == 6'd5;
            scan_known <= effect_header && effect_step == 6'd7;
            x4_known   <= effect_header && effect_step == 6'd20;
            y4_known   <= effect_header && effect_step == 6'd31;
            if (state != STATE_DECODE || block_finish) begin
                header_done <= 1'b0;
            end else if (y4_known) begin
                header_done <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Probability cache
    // ------------------------------------------------------------------------

    logic                  cache_valid;
    logic [3:0]            cache_set;
    logic                  reload_active;
    logic [3:0]            reload_row;
    logic                  load;
    logic [3:0]            load_row;
    logic [863:0]          cache_entries;

    assign prob_enable  = reload_active;
    assign prob_address = {1'b0, context_set, 3'b000} + {2'b00, context_set, 2'b00}
                          + {4'b0000, reload_row};

    always_ff @(posedge clk) begin
        if (!rst_n || cache_invalidate || tile_start) begin
            cache_valid   <= 1'b0;
            reload_active <= 1'b0;
            load          <= 1'b0;
        end else if (state == STATE_END) begin
            reload_active <= 1'b0;
            load          <= 1'b0;
        end else begin
            load     <= reload_active;
            load_row <= reload_row;
            if (set_known && !(cache_valid && cache_set == context_set)) begin
                cache_valid   <= 1'b0;
                cache_set     <= context_set;
                reload_active <= 1'b1;
                reload_row    <= 4'd0;
            end else if (reload_active) begin
                reload_row <= reload_row + 4'd1;
                if (reload_row == 4'd11) begin
                    reload_active <= 1'b0;
                end
            end
            if (load && load_row == 4'd11) begin
                cache_valid <= 1'b1;
            end
        end
    end

    engine_walker_prob_cache u_prob_cache (
        .clk          (clk),
        .test_scan_en (test_scan_en),
        .load         (load),
        .load_row     (load_row),
        .load_data    (prob_data[71:0]),
        .entries      (cache_entries)
    );

    // ------------------------------------------------------------------------
    // Pareto row of the current coefficient
    // ------------------------------------------------------------------------

    logic [63:0] pareto_row;
    logic        pareto_pending;
    logic        pareto_valid;

    assign pareto_enable  = advance;
    assign pareto_address = current.probs[23:16] - 8'd1;

    always_ff @(posedge clk) begin
        if (!rst_n || state != STATE_DECODE) begin
            pareto_pending <= 1'b0;
            pareto_valid   <= 1'b0;
        end else if (advance) begin
            pareto_pending <= 1'b1;
            pareto_valid   <= 1'b0;
        end else if (pareto_pending) begin
            pareto_pending <= 1'b0;
            pareto_valid   <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (pareto_pending) begin
            pareto_row <= pareto_data;
        end
    end

    // ------------------------------------------------------------------------
    // Above and left nonzero flags
    // ------------------------------------------------------------------------

    logic [2:0][15:0] left_flags;
    logic [6:0]       luma_row;
    logic             above_pending;
    logic             above_nonzero;
    logic [63:0]      above_mask;
    logic [15:0]      left_mask;
    logic             luma_clear;
    logic [1:0]       first_context;
    logic [7:0]       width_ones;

    assign width_ones = 8'hFF >> (4'd8 - (4'd1 << header_tx));
    assign above_mask = 64'(width_ones) << header_x4[5:0];
    assign left_mask  = 16'(width_ones) << header_y4[3:0];

    assign luma_clear = plane_used == 2'd0 && header_y4[10:4] != luma_row;

    function automatic logic [1:0] context_of_first(input logic [10:0]      y4,
                                                    input logic [2:0][15:0] left,
                                                    input logic [1:0]       plane,
                                                    input logic [7:0]       width,
                                                    input logic [6:0]       row,
                                                    input logic             above);
        logic clear;
        logic nonzero;
        clear   = plane == 2'd0 && y4[10:4] != row;
        nonzero = !clear && (left[plane] & (16'(width) << y4[3:0])) != 16'h0;
        return {1'b0, above} + {1'b0, nonzero};
    endfunction

    // While the last y4 bit is still being stored, the context of coefficient
    // 0 is formed for both of its values, so the first token needs no bubble.
    logic        y4_in_flight;
    logic [10:0] y4_if_zero;
    logic [10:0] y4_if_one;
    logic [1:0]  first_context_if_zero;
    logic [1:0]  first_context_if_one;

    assign y4_in_flight = effect_header && effect_step == 6'd31;
    assign y4_if_zero   = y4_in_flight ? {header_y4[9:0], 1'b0} : header_y4;
    assign y4_if_one    = y4_in_flight ? {header_y4[9:0], 1'b1} : header_y4;

    assign first_context_if_zero = context_of_first(y4_if_zero, left_flags, plane_used,
                                                    width_ones, luma_row, above_nonzero);
    assign first_context_if_one  = context_of_first(y4_if_one, left_flags, plane_used,
                                                    width_ones, luma_row, above_nonzero);
    assign first_context         = decision ? first_context_if_one : first_context_if_zero;

    assign above_read         = x4_known;
    assign above_read_address = {plane_used, header_x4[9:6]};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            above_pending <= 1'b0;
        end else begin
            above_pending <= above_read;
        end
        if (above_pending) begin
            above_nonzero <= (above_data & above_mask) != 64'h0;
        end
    end

    // ------------------------------------------------------------------------
    // Neighbours and scan order
    // ------------------------------------------------------------------------

    logic       upcoming_last;
    logic [9:0] position_current;
    logic [9:0] coefficient_current;
    logic       coefficient_last;
    logic       context_valid;
    logic [2:0] energy_a;
    logic [2:0] energy_b;
    logic [2:0] match_a;
    logic [2:0] match_b;
    logic [2:0] band_next;
    logic [2:0] energy_second;
    logic [2:0] energy_third;
    logic       switching;

    engine_walker_neighbours u_neighbours (
        .clk                 (clk),
        .rst_n               (rst_n),
        .block_start         (scan_known),
        .tx_size             (header_tx),
        .scan_type           (scan_used),
        .advance             (advance),
        .previous_energy     (current.previous_energy),
        .switching           (switching),
        .ready               (neighbours_ready),
        .upcoming_last       (upcoming_last),
        .position_current    (position_current),
        .coefficient_current (coefficient_current),
        .coefficient_last    (coefficient_last),
        .context_valid       (context_valid),
        .energy_a            (energy_a),
        .energy_b            (energy_b),
        .match_a             (match_a),
        .match_b             (match_b),
        .band                (band_next),
        .energy_second       (energy_second),
        .energy_third        (energy_third),
        .energy_write        (effect_leaf),
        .energy              (effect_energy),
        .scan_enable         (scan_enable),
        .scan_address        (scan_address),
        .scan_data           (scan_data),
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

    // ------------------------------------------------------------------------
    // Candidate lookup
    // ------------------------------------------------------------------------

    // At most one distinct first decision is among the two candidates, so
    // one context lookup serves both.
    logic        shared_block_first;
    logic [2:0]  shared_energy;
    logic [2:0]  shared_energy_a;
    logic [2:0]  shared_energy_b;
    logic [2:0]  shared_ctx;
    logic [2:0]  shared_band;
    logic [143:0] shared_band_row;
    logic [23:0] shared_probs;
    logic [5:0]  shared_index;
    logic        shared_ready;

    assign switching    = current_ready && current.first;
    assign current_last = current.first ? upcoming_last : coefficient_last;
    assign next_zero    = successor(current, 1'b0, current_last);
    assign next_one     = successor(current, 1'b1, current_last);
    // A ready decision looks up its successors, which are kept if it fires.
    // Otherwise the waiting candidate is looked up again.
    assign lookup_zero  = current_ready ? next_zero : candidate_zero.decision;
    assign lookup_one   = current_ready ? next_one : candidate_one.decision;

    always_comb begin
        if (lookup_zero.first) begin
            shared_block_first = lookup_zero.block_first;
            shared_energy      = lookup_zero.previous_energy;
        end else begin
            shared_block_first = lookup_one.block_first;
            shared_energy      = lookup_one.previous_energy;
        end

        shared_energy_a = match_a[0] ? shared_energy
                        : match_a[1] ? energy_second
                        : match_a[2] ? energy_third
                        : energy_a;
        shared_energy_b = match_b[0] ? shared_energy
                        : match_b[1] ? energy_second
                        : match_b[2] ? energy_third
                        : energy_b;

        if (shared_block_first) begin
            shared_ctx   = {1'b0, first_context};
            shared_band  = 3'd0;
            shared_ready = cache_valid && (header_done || y4_known || y4_in_flight)
                           && neighbours_ready;
        end else begin
            shared_ctx   = 3'((4'd1 + 4'(shared_energy_a) + 4'(shared_energy_b)) >> 1);
            shared_band  = band_next;
            shared_ready = cache_valid && context_valid;
        end

        shared_band_row = cache_entries[144 * shared_band +: 144];
        shared_probs    = shared_band_row[24 * shared_ctx +: 24];
        shared_index = 6'({shared_band, 2'b00}) + 6'({shared_band, 1'b0}) + 6'(shared_ctx);
    end

    function automatic candidate_t resolve(input decision_t   lookup,
                                           input logic [23:0] probs,
                                           input logic [5:0]  index,
                                           input logic        ready,
                                           input logic [63:0] pareto,
                                           input logic        pareto_ok);
        candidate_t result;
        result.decision    = lookup;
        result.probability = 8'd128;
        result.ready       = 1'b1;
        case (lookup.kind)
            KIND_HEADER, KIND_SIGN: begin
            end
            KIND_EXTRA: begin
                result.probability = extra_probability(lookup.token, lookup.step[3:0]);
            end
            KIND_NODE0, KIND_NODE1: begin
                if (lookup.first) begin
                    result.decision.probs         = probs;
                    result.decision.context_index = index;
                    result.ready                  = ready;
                end
                result.probability = lookup.kind == KIND_NODE0 ? result.decision.probs[7:0]
                                                               : result.decision.probs[15:8];
            end
            KIND_NODE2: begin
                result.probability = lookup.probs[23:16];
            end
            KIND_BLOCK_END, KIND_TILE_END: begin
                result.ready = 1'b0;
            end
            default: begin
                result.probability = pareto[8 * (lookup.kind - KIND_NODE3) +: 8];
                result.ready       = pareto_ok;
            end
        endcase
        return result;
    endfunction

    assign resolved_zero = resolve(lookup_zero, shared_probs, shared_index, shared_ready,
                                   pareto_row, pareto_valid);
    assign resolved_one  = resolve(lookup_one, shared_probs, shared_index, shared_ready,
                                   pareto_row, pareto_valid);

    // ------------------------------------------------------------------------
    // Tile sequencing
    // ------------------------------------------------------------------------

    logic [10:0] end_of_block;
    logic        block_flag;
    logic        block_skipped;

    // A block ends in the cycle it is seen, unless a token from the last
    // decision is being handed to the dequantizer in that cycle, which would
    // put the token and the block beat on its inputs together.
    assign block_finish = !nearly_full
                          && (state == STATE_BLOCK
                              || (state == STATE_DECODE && current.kind == KIND_BLOCK_END
                                  && !(effect_valid && effect_kind == KIND_SIGN)));

    always_comb begin
        case (current.step)
            END_BY_EOB:  end_of_block = {1'b0, coefficient_current};
            END_BY_LAST: end_of_block = {1'b0, coefficient_current} + 11'd1;
            default:     end_of_block = 11'd0;
        endcase
    end

    assign block_flag = end_of_block != 11'd0;

    // A skipped block can end while its skip field is still being stored
    assign block_skipped = current.step == END_BY_SKIP;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state       <= STATE_IDLE;
            tile_active <= 1'b0;
            flush       <= 1'b0;
            tile_ended  <= 1'b0;
            beat_valid  <= 1'b0;
            error_valid <= 1'b0;
            above_write <= 1'b0;
            candidate_zero.ready <= 1'b0;
            candidate_one.ready  <= 1'b0;
        end else begin
            flush       <= 1'b0;
            tile_ended  <= 1'b0;
            beat_valid  <= 1'b0;
            error_valid <= 1'b0;
            above_write <= 1'b0;

            case (state)
                STATE_IDLE: begin
                    if (tile_start) begin
                        state       <= STATE_CLEAR;
                        tag         <= tile_tag;
                        clear_row   <= 6'd0;
                        tile_active <= 1'b1;
                    end
                end

                // Above flags of all three planes to zero
                STATE_CLEAR: begin
                    above_write         <= 1'b1;
                    above_write_address <= clear_row;
                    above_write_data    <= 64'h0;
                    above_write_mask    <= {64{1'b1}};
                    clear_row           <= clear_row + 6'd1;
                    if (clear_row == 6'd47) begin
                        state <= STATE_DECODE;
                        candidate_zero <= HEADER_CANDIDATE;
                        candidate_one  <= HEADER_CANDIDATE;
                    end
                end

                STATE_DECODE: begin
                    if (current_is_decision && out_of_data) begin
                        state       <= STATE_END;
                        tile_status <= end_status;
                    end else if (current.kind == KIND_TILE_END) begin
                        state       <= STATE_END;
                        tile_status <= 2'd0;
                    end else if (current.kind == KIND_BLOCK_END) begin
                        if (!block_finish) begin
                            state <= STATE_BLOCK;
                        end
                    end else if (decide || !current_ready) begin
                        candidate_zero <= resolved_zero;
                        candidate_one  <= resolved_one;
                    end
                end

                // Left by block_finish below
                STATE_BLOCK: begin
                end

                STATE_END: begin
                    if (!nearly_full && !counts_busy) begin
                        beat_valid   <= 1'b1;
                        beat_data    <= {2'd2, 44'd0, tile_status, tag};
                        error_valid  <= tile_status != 2'd0;
                        error_status <= tile_status;
                        error_tag    <= tag;
                        state        <= STATE_DONE;
                    end
                end

                STATE_DONE: begin
                    flush       <= 1'b1;
                    tile_ended  <= 1'b1;
                    tile_active <= 1'b0;
                    state       <= STATE_IDLE;
                end

                default: begin
                    state <= STATE_IDLE;
                end
            endcase

            // Block beat and flags
            if (block_finish) begin
                beat_valid <= 1'b1;
                beat_data  <= {2'd1, plane_used, header_tx, header_ref, scan_used,
                               header_segment, block_skipped, header_x4, header_y4,
                               19'd0, end_of_block};
                above_write         <= 1'b1;
                above_write_address <= {plane_used, header_x4[9:6]};
                above_write_data    <= {64{block_flag}};
                above_write_mask    <= above_mask;
                state               <= STATE_DECODE;
                candidate_zero      <= HEADER_CANDIDATE;
                candidate_one       <= HEADER_CANDIDATE;
            end
        end
    end

    assign decoder_start = state == STATE_IDLE && tile_start;

    // Left flags and the superblock-row clear
    always_ff @(posedge clk) begin
        if (!rst_n || (state == STATE_IDLE && tile_start)) begin
            left_flags <= '0;
            luma_row   <= 7'd0;
        end else if (y4_known && luma_clear) begin
            left_flags <= '0;
            luma_row   <= header_y4[10:4];
        end else if (block_finish) begin
            left_flags[plane_used] <= block_flag ? left_flags[plane_used] | left_mask
                                                 : left_flags[plane_used] & ~left_mask;
        end
    end

    // ------------------------------------------------------------------------
    // Counts and tokens
    // ------------------------------------------------------------------------

    logic [9:0] set_base;

    assign set_base = {context_set, 5'b00000} + {3'b000, context_set, 2'b00};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            event_valid <= 1'b0;
            token_valid <= 1'b0;
        end else begin
            event_valid <= effect_valid && (effect_kind == KIND_NODE0
                                            || (effect_kind == KIND_NODE1 && !decision)
                                            || effect_kind == KIND_NODE2);
            token_valid <= effect_valid && effect_kind == KIND_SIGN;
        end
    end

    always_ff @(posedge clk) begin
        event_context <= set_base + 10'(effect_context);
        case (effect_kind)
            KIND_NODE0: event_kinds <= decision ? 5'b10000 : 5'b11000;
            KIND_NODE1: event_kinds <= 5'b00001;
            default:    event_kinds <= decision ? 5'b00100 : 5'b00010;
        endcase

        token_position   <= position_current;
        if (effect_token <= TOKEN_FOUR) begin
            token_magnitude <= token_base(effect_token);
        end else begin
            token_magnitude <= token_base(effect_token) + 15'(effect_extra);
        end
        token_sign       <= decision;
        token_dc         <= coefficient_current == 10'd0;
        token_segment    <= header_segment;
        token_plane_type <= plane_type;
        token_tx32       <= header_tx == 2'd3;
    end

endmodule
