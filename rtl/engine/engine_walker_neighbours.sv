// ============================================================================
// engine_walker_neighbours.sv : scan prefetch, token cache and neighbour energies
// ============================================================================

module engine_walker_neighbours (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         block_start,
    input  logic [1:0]   tx_size,
    input  logic [1:0]   scan_type,
    input  logic         advance,
    input  logic [2:0]   previous_energy,
    input  logic         switching,
    output logic         ready,
    output logic         upcoming_last,
    output logic [9:0]   position_current,
    output logic [9:0]   coefficient_current,
    output logic         coefficient_last,

    output logic         context_valid,
    output logic [2:0]   energy_a,
    output logic [2:0]   energy_b,
    output logic [2:0]   match_a,
    output logic [2:0]   match_b,
    output logic [2:0]   band,
    output logic [2:0]   energy_second,
    output logic [2:0]   energy_third,

    input  logic         energy_write,
    input  logic [2:0]   energy,

    output logic         scan_enable,
    output logic [7:0]   scan_address,
    input  logic [119:0] scan_data,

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
    // Block order
    // ------------------------------------------------------------------------

    logic [1:0]  size;
    logic [1:0]  order;
    logic [10:0] coefficient_count;
    logic [7:0]  base_row;

    always_comb begin
        case ({tx_size, scan_type})
            4'b00_01: base_row = 8'd2;
            4'b00_10: base_row = 8'd4;
            4'b01_00: base_row = 8'd6;
            4'b01_01: base_row = 8'd12;
            4'b01_10: base_row = 8'd18;
            4'b10_00: base_row = 8'd24;
            4'b10_01: base_row = 8'd46;
            4'b10_10: base_row = 8'd68;
            4'b11_00: base_row = 8'd90;
            default:  base_row = 8'd0;
        endcase
    end

    assign coefficient_count = 11'd16 << {size, 1'b0};

    // ------------------------------------------------------------------------
    // Scan rows
    // ------------------------------------------------------------------------

    // row_first holds the entry for the next advance at field entry_field,
    // row_second the following twelve entries.
    logic [11:0][9:0] row_first;
    logic [11:0][9:0] row_second;
    logic             first_valid;
    logic             second_valid;
    logic [3:0]       entry_field;
    logic [7:0]       next_row;
    logic             fetch_request;
    logic             fetch_pending;
    logic             fetch_to_first;
    logic [1:0]       start_step;

    // ------------------------------------------------------------------------
    // Positions and neighbours
    // ------------------------------------------------------------------------

    // The neighbours of the coefficient three after the upcoming one are read
    // at each advance. Bit k of a match marks the position decoded k + 1
    // coefficients earlier, whose energy may not be in the token caches yet.
    logic [9:0]  position_upcoming;
    logic [9:0]  position_next;
    logic [9:0]  position_second;
    logic [9:0]  position_third;
    logic [9:0]  coefficient_upcoming;
    logic [10:0] coefficient_after;
    logic [9:0]  neighbour_a;
    logic [9:0]  neighbour_b;
    logic [2:0]  neighbour_a_match;
    logic [2:0]  neighbour_b_match;
    logic        started;

    logic [9:0]  entry_position;
    logic [9:0]  entry_a;
    logic [9:0]  entry_b;
    logic [9:0]  start_one_a;
    logic [9:0]  start_one_b;
    logic [9:0]  start_two_a;
    logic [9:0]  start_two_b;

    function automatic logic [19:0] neighbours_of(input logic [9:0] position,
                                                  input logic [1:0] tx,
                                                  input logic [1:0] scan);
        logic [9:0] width;
        logic [9:0] column;
        logic       top_row;
        logic [9:0] above;
        logic [9:0] left;
        width   = 10'd4 << tx;
        column  = position & (width - 10'd1);
        top_row = position < width;
        above   = position - width;
        left    = position - 10'd1;
        if (top_row) begin
            return {left, left};
        end else if (column == 10'd0) begin
            return {above, above};
        end else if (scan == 2'd1) begin
            return {above, above};
        end else if (scan == 2'd2) begin
            return {left, left};
        end
        return {above, left};
    endfunction

    assign entry_position                 = row_first[entry_field];
    assign {entry_a, entry_b}             = neighbours_of(entry_position, size, order);
    assign {start_one_a, start_one_b}     = neighbours_of(row_first[1], size, order);
    assign {start_two_a, start_two_b}     = neighbours_of(row_first[2], size, order);

    assign upcoming_last = coefficient_after == coefficient_count;
    assign ready         = started && (entry_field != 4'd11 || second_valid);

    // ------------------------------------------------------------------------
    // Scan sequencing
    // ------------------------------------------------------------------------

    assign scan_enable  = fetch_request;
    assign scan_address = next_row;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            first_valid    <= 1'b0;
            second_valid   <= 1'b0;
            fetch_request  <= 1'b0;
            fetch_pending  <= 1'b0;
            fetch_to_first <= 1'b0;
            start_step     <= 2'd0;
            started        <= 1'b0;
        end else if (block_start) begin
            size           <= tx_size;
            order          <= scan_type;
            next_row       <= base_row;
            entry_field    <= 4'd3;
            first_valid    <= 1'b0;
            second_valid   <= 1'b0;
            fetch_request  <= 1'b1;
            fetch_pending  <= 1'b0;
            fetch_to_first <= 1'b1;
            start_step     <= 2'd1;
            started        <= 1'b0;
        end else begin
            // Row reads
            fetch_pending <= fetch_request;
            if (fetch_request) begin
                next_row <= next_row + 8'd1;
            end
            if (fetch_pending) begin
                if (fetch_to_first) begin
                    row_first   <= scan_data[119:0];
                    first_valid <= 1'b1;
                end else begin
                    row_second   <= scan_data[119:0];
                    second_valid <= 1'b1;
                end
            end

            // Start of a block: rows base and base + 1, then entries 0 to 3.
            // The entry field stays at 3 until the start step, so entry_a and
            // entry_b are the neighbours of coefficient 3. No advance can
            // come before then, because ready is low until started.
            fetch_request <= 1'b0;
            case (start_step)
                2'd1: begin
                    fetch_request <= 1'b1;
                    start_step    <= 2'd2;
                end
                2'd2: begin
                    fetch_to_first <= 1'b0;
                    start_step     <= 2'd3;
                end
                2'd3: begin
                    if (first_valid) begin
                        position_upcoming    <= row_first[0];
                        position_next        <= row_first[1];
                        position_second      <= row_first[2];
                        position_third       <= row_first[3];
                        coefficient_upcoming <= 10'd0;
                        coefficient_after    <= 11'd1;
                        neighbour_a          <= entry_a;
                        neighbour_b          <= entry_b;
                        neighbour_a_match    <= {entry_a == row_first[0],
                                                 entry_a == row_first[1],
                                                 entry_a == row_first[2]};
                        neighbour_b_match    <= {entry_b == row_first[0],
                                                 entry_b == row_first[1],
                                                 entry_b == row_first[2]};
                        entry_field          <= 4'd4;
                        started              <= 1'b1;
                        start_step           <= 2'd0;
                    end
                end
                default: begin
                end
            endcase

            // One coefficient on
            if (advance) begin
                position_upcoming    <= position_next;
                coefficient_upcoming <= coefficient_after[9:0];
                position_next        <= position_second;
                position_second      <= position_third;
                position_third       <= entry_position;
                coefficient_after    <= coefficient_after + 11'd1;
                neighbour_a          <= entry_a;
                neighbour_b          <= entry_b;
                neighbour_a_match    <= {entry_a == position_next, entry_a == position_second,
                                         entry_a == position_third};
                neighbour_b_match    <= {entry_b == position_next, entry_b == position_second,
                                         entry_b == position_third};
                if (entry_field == 4'd11) begin
                    entry_field   <= 4'd0;
                    row_first     <= row_second;
                    second_valid  <= 1'b0;
                    fetch_request <= 1'b1;
                end else begin
                    entry_field <= entry_field + 4'd1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Current coefficient
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (advance) begin
            position_current    <= position_upcoming;
            coefficient_current <= coefficient_upcoming;
            coefficient_last    <= upcoming_last;
        end
    end

    // ------------------------------------------------------------------------
    // Neighbour energies of the next coefficient
    // ------------------------------------------------------------------------

    function automatic logic [2:0] band_of(input logic [1:0] tx, input logic [10:0] index);
        if (tx == 2'd0) begin
            case (index[3:0])
                4'd0:                      return 3'd0;
                4'd1, 4'd2:                return 3'd1;
                4'd3, 4'd4, 4'd5:          return 3'd2;
                4'd6, 4'd7, 4'd8, 4'd9:    return 3'd3;
                4'd10, 4'd11, 4'd12:       return 3'd4;
                default:                   return 3'd5;
            endcase
        end
        if (index == 11'd0) begin
            return 3'd0;
        end else if (index <= 11'd2) begin
            return 3'd1;
        end else if (index <= 11'd5) begin
            return 3'd2;
        end else if (index <= 11'd9) begin
            return 3'd3;
        end else if (index <= 11'd21) begin
            return 3'd4;
        end
        return 3'd5;
    endfunction

    // One set of neighbour data for each of the next three coefficients: the
    // upcoming one, the one after it, and the one whose rows are being read.
    typedef struct packed {
        logic       valid;
        logic [2:0] energy_a;
        logic [2:0] energy_b;
        logic [2:0] match_a;
        logic [2:0] match_b;
        logic [2:0] band;
    } neighbour_set_t;

    neighbour_set_t set_upcoming;
    neighbour_set_t set_next;
    neighbour_set_t set_read;
    neighbour_set_t set_selected;
    logic           read_pending;
    logic [3:0]     read_field_a;
    logic [3:0]     read_field_b;
    logic           read_written_a;
    logic           read_written_b;
    logic [63:0]    row_written;
    logic [2:0]     read_energy_a;
    logic [2:0]     read_energy_b;
    logic [2:0]     history_one;
    logic [2:0]     history_two;

    assign token_read      = advance;
    assign token_address_a = neighbour_a[9:4];
    assign token_address_b = neighbour_b[9:4];

    assign read_energy_a = read_written_a ? token_data_a[4 * read_field_a +: 3] : 3'd0;
    assign read_energy_b = read_written_b ? token_data_b[4 * read_field_b +: 3] : 3'd0;

    always_ff @(posedge clk) begin
        if (!rst_n || block_start) begin
            read_pending       <= 1'b0;
            set_upcoming.valid <= 1'b0;
            set_next.valid     <= 1'b0;
            set_read.valid     <= 1'b0;
        end else if (start_step == 2'd3 && first_valid) begin
            // Coefficients 1 and 2 only have neighbours decoded just before
            set_next.valid    <= 1'b1;
            set_next.energy_a <= 3'd0;
            set_next.energy_b <= 3'd0;
            set_next.match_a  <= {2'b00, start_one_a == row_first[0]};
            set_next.match_b  <= {2'b00, start_one_b == row_first[0]};
            set_next.band     <= band_of(size, 11'd1);
            set_read.valid    <= 1'b1;
            set_read.energy_a <= 3'd0;
            set_read.energy_b <= 3'd0;
            set_read.match_a  <= {1'b0, start_two_a == row_first[0], start_two_a == row_first[1]};
            set_read.match_b  <= {1'b0, start_two_b == row_first[0], start_two_b == row_first[1]};
            set_read.band     <= band_of(size, 11'd2);
        end else if (advance) begin
            set_upcoming <= set_next;
            set_next     <= set_read;
            if (read_pending) begin
                set_next.valid    <= 1'b1;
                set_next.energy_a <= read_energy_a;
                set_next.energy_b <= read_energy_b;
            end
            set_read.valid   <= 1'b0;
            set_read.match_a <= neighbour_a_match;
            set_read.match_b <= neighbour_b_match;
            set_read.band    <= band_of(size, coefficient_after + 11'd2);
            read_pending   <= 1'b1;
            read_field_a   <= neighbour_a[3:0];
            read_field_b   <= neighbour_b[3:0];
            read_written_a <= row_written[neighbour_a[9:4]];
            read_written_b <= row_written[neighbour_b[9:4]];
        end else if (read_pending) begin
            read_pending      <= 1'b0;
            set_read.valid    <= 1'b1;
            set_read.energy_a <= read_energy_a;
            set_read.energy_b <= read_energy_b;
        end
    end

    // Energies of earlier coefficients, taken from each advancing decision
    always_ff @(posedge clk) begin
        if (advance) begin
            history_one <= previous_energy;
            history_two <= history_one;
        end
    end

    // A first decision that is about to advance looks up its successor with
    // the following set, before the sets move on.
    assign set_selected  = switching ? set_next : set_upcoming;
    assign context_valid = set_selected.valid;
    assign energy_a      = set_selected.energy_a;
    assign energy_b      = set_selected.energy_b;
    assign match_a       = set_selected.match_a;
    assign match_b       = set_selected.match_b;
    assign band          = set_selected.band;
    assign energy_second = switching ? previous_energy : history_one;
    assign energy_third  = switching ? history_one : history_two;

    // ------------------------------------------------------------------------
    // Token cache writes
    // ------------------------------------------------------------------------

    // Zero tokens are not written, so they never meet the row read of a
    // following coefficient. Instead a row reads as zero until the block's
    // first nonzero token in it, whose write clears the rest of the row.
    logic       write_nonzero;
    logic [5:0] write_row;

    assign write_nonzero = energy_write && energy != 3'd0;
    assign write_row     = position_current[9:4];

    always_ff @(posedge clk) begin
        if (!rst_n || block_start) begin
            row_written <= 64'h0;
        end else if (write_nonzero) begin
            row_written[write_row] <= 1'b1;
        end
    end

    assign token_write         = write_nonzero;
    assign token_write_address = write_row;
    assign token_write_data    = 64'(energy) << {position_current[3:0], 2'b00};
    assign token_write_mask    = row_written[write_row] ? 64'hF << {position_current[3:0], 2'b00}
                                                        : {64{1'b1}};

endmodule
