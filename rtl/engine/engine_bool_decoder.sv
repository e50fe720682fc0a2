// ============================================================================
// engine_bool_decoder.sv : boolean decoder, one decision per cycle
// ============================================================================

module engine_bool_decoder (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic        decide,
    input  logic [7:0]  probability_zero,
    input  logic [7:0]  probability_one,
    output logic        decision,
    output logic        window_ready,
    output logic        out_of_data,
    output logic [1:0]  end_status,
    input  logic [63:0] word,
    input  logic        word_valid,
    input  logic        word_last,
    input  logic        word_error,
    output logic        word_pop
);

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------

    // The range is kept as range - 1, in one of two registers picked by the
    // last decision while the other holds zero. The partial products then
    // select their probability straight from flops.
    logic [7:0]  range_after_zero;
    logic [7:0]  range_after_one;
    logic [7:0]  range_less;
    logic        ended;

    // The window is the value (its top 8 bits) and a tail that still owes
    // the last decision's shift. The tail and the bit count take that shift
    // one cycle late from a register, so the late shift amount reaches only
    // the value and the range.
    logic [7:0]  value;
    logic [79:0] tail;
    logic [2:0]  tail_shift;
    logic [6:0]  count_unshifted;
    logic [6:0]  count;

    // Bit j is set when fewer than 15 bits would remain after a shift by j,
    // so that out_of_data needs no subtraction.
    logic [7:0]  short_after_shift;
    logic [7:0]  short_next;

    // ------------------------------------------------------------------------
    // Window refill
    // ------------------------------------------------------------------------

    logic [63:0] stream_word;
    logic        fill;
    logic [87:0] fill_bits;
    logic [6:0]  count_base;
    logic [79:0] tail_aligned;
    logic [79:0] window_rest;

    // Byte 0 of a word is the first in the stream, most significant bit first.
    always_comb begin
        for (int i = 0; i < 8; i++) begin
            stream_word[63 - 8 * i -: 8] = word[8 * i +: 8];
        end
    end

    assign count      = count_unshifted - {4'h0, tail_shift};
    assign fill       = word_valid && !word_error && !ended && count <= 7'd24;
    assign word_pop   = fill;
    assign count_base = count + (fill ? 7'd64 : 7'd0);

    // A fill only happens with count <= 24, so five shift bits are enough.
    assign fill_bits = fill ? ({stream_word, 24'h0} >> count[4:0]) : 88'h0;

    // Out-of-data flags for each shift
    always_comb begin
        for (int j = 0; j < 8; j++) begin
            short_next[j] = count_base - 7'(j) < 7'd15;
        end
    end

    assign tail_aligned = tail << tail_shift;
    assign window_rest  = tail_aligned | fill_bits[79:0];

    // ------------------------------------------------------------------------
    // Products in carry-save form
    // ------------------------------------------------------------------------

    typedef struct packed {
        logic [17:0] sum;
        logic [17:0] carry;
    } carry_save_t;

    function automatic carry_save_t compress(input logic [17:0] a,
                                             input logic [17:0] b,
                                             input logic [17:0] c);
        carry_save_t result;
        result.sum   = a ^ b ^ c;
        result.carry = {(a[16:0] & b[16:0]) | (a[16:0] & c[16:0]) | (b[16:0] & c[16:0]), 1'b0};
        return result;
    endfunction

    // Wallace tree of nine rows, four adder levels deep
    function automatic carry_save_t reduce(input logic [8:0][17:0] rows);
        carry_save_t first [3];
        carry_save_t second [2];
        carry_save_t third;
        first[0]  = compress(rows[0], rows[1], rows[2]);
        first[1]  = compress(rows[3], rows[4], rows[5]);
        first[2]  = compress(rows[6], rows[7], rows[8]);
        second[0] = compress(first[0].sum, first[0].carry, first[1].sum);
        second[1] = compress(first[1].carry, first[2].sum, first[2].carry);
        third     = compress(second[0].sum, second[0].carry, second[1].sum);
        return compress(third.sum, third.carry, second[1].carry);
    endfunction

    // Sign of a + b + c + carry_in
    function automatic logic negative(input logic [17:0] a,
                                      input logic [17:0] b,
                                      input logic [17:0] c,
                                      input logic        carry_in);
        carry_save_t terms;
        terms = compress(a, b, c);
        return 1'((terms.sum + terms.carry + {17'h0, carry_in}) >> 17);
    endfunction

    logic [7:0]       partial [8];
    logic [7:0]       partial_rest [8];
    logic [8:0][17:0] product_rows;
    logic [8:0][17:0] value_rows;
    logic [8:0][17:0] rest_rows;
    carry_save_t      product;
    carry_save_t      value_left;
    carry_save_t      range_left;

    assign range_less = range_after_zero | range_after_one;

    // Three trees share the partial products. product is (range - 1) * p,
    // value_left is value * 256 - product - 1 (from the inverted rows), and
    // range_left is (range - 1) * (256 - p), or (range - 1) * 256 - product.
    always_comb begin
        for (int i = 0; i < 8; i++) begin
            partial[i]      = (range_after_zero & {8{probability_zero[i]}})
                            | (range_after_one & {8{probability_one[i]}});
            partial_rest[i] = (range_after_zero & {8{!probability_zero[i]}})
                            | (range_after_one & {8{!probability_one[i]}});
            product_rows[i] = {10'h000, partial[i]} << i;
            value_rows[i]   = ~product_rows[i];
            rest_rows[i]    = {10'h000, partial_rest[i]} << i;
        end
        product_rows[8] = 18'h0;
        value_rows[8]   = {2'b00, value, 8'h07};
        rest_rows[8]    = {10'h000, range_less};
    end

    assign product    = reduce(product_rows);
    assign value_left = reduce(value_rows);
    assign range_left = reduce(rest_rows);

    // ------------------------------------------------------------------------
    // Decision and range tests
    // ------------------------------------------------------------------------

    logic [8:0]  value_difference;
    logic        outcome;
    logic [7:0]  value_if_one;
    logic [7:0]  less_if_one;
    logic [7:0]  split_less;

    // value_left lies within 16 bits and a sign, so bit 16 is its sign and
    // gives the decision.
    assign value_difference = 9'((value_left.sum + value_left.carry) >> 8);
    assign less_if_one      = 8'((range_left.sum + range_left.carry + 18'h3FFFF) >> 8);
    assign split_less       = 8'((product.sum + product.carry) >> 8);

    assign outcome      = !value_difference[8];
    assign value_if_one = value_difference[7:0];

    // Each power of two is compared with the tree outputs directly, so the
    // shift amounts do not wait for a finished sum. zero_at_least[k] means
    // split >= 2^k and one_at_least[k] means range - split >= 2^k.
    logic [8:0]  zero_at_least;
    logic [8:0]  one_at_least;

    always_comb begin
        zero_at_least[0] = 1'b1;
        one_at_least[0]  = 1'b1;
        for (int k = 1; k < 8; k++) begin
            zero_at_least[k] = !negative(product.sum, product.carry,
                                         18'(-(((1 << k) - 1) << 8)), 1'b0);
            one_at_least[k]  = !negative(range_left.sum, range_left.carry,
                                         18'(-((((1 << k) - 1) << 8) + 1)), 1'b0);
        end
        zero_at_least[8] = 1'b0;
        one_at_least[8]  = 1'b0;
    end

    // ------------------------------------------------------------------------
    // Renormalization
    // ------------------------------------------------------------------------

    logic [7:0]  shift_if_zero;
    logic [7:0]  shift_if_one;
    logic [14:0] source_if_zero;
    logic [14:0] source_if_one;
    logic [7:0]  value_if_zero_shifted;
    logic [7:0]  value_if_one_shifted;
    logic [7:0]  range_if_zero;
    logic [7:0]  range_if_one;
    logic [7:0]  shift_taken;
    logic [2:0]  shift;

    // One-hot shift amounts, chosen so that the new range is 128 or more
    always_comb begin
        for (int j = 0; j < 8; j++) begin
            shift_if_zero[j] = zero_at_least[7 - j] && !zero_at_least[8 - j];
            shift_if_one[j]  = one_at_least[7 - j] && !one_at_least[8 - j];
        end
    end

    assign source_if_zero = {value, window_rest[79:73]};
    assign source_if_one  = {value_if_one, window_rest[79:73]};

    // Shifted value and range for each outcome
    always_comb begin
        value_if_zero_shifted = 8'h00;
        value_if_one_shifted  = 8'h00;
        range_if_zero         = 8'h00;
        range_if_one          = 8'h00;
        for (int j = 0; j < 8; j++) begin
            value_if_zero_shifted |= {8{shift_if_zero[j]}} & source_if_zero[14 - j -: 8];
            value_if_one_shifted  |= {8{shift_if_one[j]}} & source_if_one[14 - j -: 8];
            range_if_zero         |= {8{shift_if_zero[j]}} & 8'({split_less, 7'h7F} >> (7 - j));
            range_if_one          |= {8{shift_if_one[j]}} & 8'({less_if_one, 7'h7F} >> (7 - j));
        end
    end

    assign shift_taken = outcome ? shift_if_one : shift_if_zero;

    always_comb begin
        shift = 3'd0;
        for (int j = 1; j < 8; j++) begin
            shift |= {3{shift_taken[j]}} & 3'(j);
        end
    end

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    // The loop registers take their start values only in cycles without a
    // decision, which keeps the reset gate off the loop path.
    always_ff @(posedge clk) begin
        if (decide) begin
            range_after_zero  <= outcome ? 8'h00 : range_if_zero;
            range_after_one   <= outcome ? range_if_one : 8'h00;
            value             <= outcome ? value_if_one_shifted : value_if_zero_shifted;
            tail              <= window_rest;
            tail_shift        <= shift;
            count_unshifted   <= count_base;
            short_after_shift <= short_next;
            decision          <= outcome;
        end else if (!rst_n || start) begin
            range_after_zero  <= 8'd254;
            range_after_one   <= 8'h00;
            value             <= 8'h00;
            tail              <= 80'h0;
            tail_shift        <= 3'd0;
            count_unshifted   <= 7'd0;
            short_after_shift <= 8'hFF;
            decision          <= 1'b0;
        end else begin
            value             <= value | fill_bits[87:80];
            tail              <= window_rest;
            tail_shift        <= 3'd0;
            count_unshifted   <= count_base;
            short_after_shift <= short_next;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || start) begin
            ended        <= 1'b0;
            end_status   <= 2'd0;
            window_ready <= 1'b0;
        end else begin
            // Ready one cycle ahead, assuming the largest shift when deciding
            if (decide) begin
                window_ready <= count_base >= 7'd22;
            end else begin
                window_ready <= count_base >= 7'd15;
            end

            // End of the tile's data
            if (fill && word_last) begin
                ended      <= 1'b1;
                end_status <= 2'd3;
            end else if (word_valid && word_error && !ended) begin
                ended      <= 1'b1;
                end_status <= word[1:0];
            end
        end
    end

    assign out_of_data = ended && short_after_shift[tail_shift];

endmodule
