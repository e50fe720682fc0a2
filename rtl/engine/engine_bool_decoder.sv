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

    // The range is kept as range - 1 so that the multiply starts from a flop.
    logic [7:0]  range_less;
    logic [87:0] window;
    logic [6:0]  count;
    logic        ended;

    // The loop's own copy of the last decision, so that the walker's large
    // fanout on the decision output stays off the loop.
    logic        previous;

    // ------------------------------------------------------------------------
    // Window refill
    // ------------------------------------------------------------------------

    logic [63:0] stream_word;
    logic        fill;
    logic [87:0] fill_bits;
    logic [6:0]  count_base;

    // Byte 0 of a word is the first in the stream, most significant bit first.
    always_comb begin
        for (int i = 0; i < 8; i++) begin
            stream_word[63 - 8 * i -: 8] = word[8 * i +: 8];
        end
    end

    assign fill = word_valid && !word_error && !ended && count <= 7'd24;
    assign word_pop = fill;

    // A fill only happens with count <= 24, so five shift bits are enough.
    assign fill_bits = fill ? ({stream_word, 24'h0} >> count[4:0]) : 88'h0;
    assign count_base = count + (fill ? 7'd64 : 7'd0);

    // ------------------------------------------------------------------------
    // Decision loop
    // ------------------------------------------------------------------------

    function automatic logic [2:0] normalize_shift(input logic [7:0] range_value);
        logic [2:0] amount;
        amount = 3'd7;
        for (int i = 1; i < 8; i++) begin
            if (range_value[i]) begin
                amount = 3'(7 - i);
            end
        end
        return amount;
    endfunction

    // Split, compare and renormalization amounts of one candidate
    typedef struct packed {
        logic       outcome;
        logic [7:0] split_less;
        logic [7:0] less_if_one;
        logic [2:0] shift_if_one;
        logic [2:0] shift_if_zero;
    } trial_t;

    function automatic trial_t try_probability(input logic [7:0] range_value_less,
                                               input logic [7:0] top,
                                               input logic [7:0] probability);
        trial_t     trial;
        logic [7:0] split_less;
        split_less          = 8'((16'(range_value_less) * 16'(probability)) >> 8);
        trial.outcome       = top > split_less;
        trial.split_less    = split_less;
        trial.less_if_one   = range_value_less + ~split_less;
        trial.shift_if_one  = normalize_shift(range_value_less - split_less);
        trial.shift_if_zero = normalize_shift(split_less + 8'd1);
        return trial;
    endfunction

    logic [7:0]  value;
    trial_t      trial_zero;
    trial_t      trial_one;
    trial_t      trial;
    logic        outcome;
    logic [7:0]  range_new_less;
    logic [2:0]  shift;
    logic [7:0]  range_shifted;
    logic [7:0]  value_new;
    logic [87:0] window_merged;
    logic [6:0]  count_if_one;
    logic [6:0]  count_if_zero;

    // Both candidates are worked out in parallel, and the previous decision
    // selects one result.
    assign value      = window[87:80];
    assign trial_zero = try_probability(range_less, value, probability_zero);
    assign trial_one  = try_probability(range_less, value, probability_one);
    assign trial      = previous ? trial_one : trial_zero;
    assign outcome    = trial.outcome;

    // Range select and renormalization
    assign range_new_less = outcome ? trial.less_if_one : trial.split_less;
    assign shift          = outcome ? trial.shift_if_one : trial.shift_if_zero;
    assign range_shifted  = 8'(({range_new_less, 7'h7F} << shift) >> 7);

    assign value_new     = outcome ? value + ~trial.split_less : value;
    assign window_merged = {value_new, window[79:0] | fill_bits[79:0]};

    // Counts for every shift are formed early, so the late shift amount
    // only selects one.
    logic [7:0][6:0] count_less;

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            count_less[i] = count_base - 7'(i);
        end
    end

    assign count_if_one  = count_less[trial.shift_if_one];
    assign count_if_zero = count_less[trial.shift_if_zero];

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    // The loop registers take their start values only in cycles without a
    // decision, which keeps the reset gate off the loop path.
    always_ff @(posedge clk) begin
        if (decide) begin
            range_less <= range_shifted;
            window     <= window_merged << shift;
            count      <= outcome ? count_if_one : count_if_zero;
            decision   <= outcome;
            previous   <= outcome;
        end else if (!rst_n || start) begin
            range_less <= 8'd254;
            window     <= 88'h0;
            count      <= 7'd0;
            decision   <= 1'b0;
            previous   <= 1'b0;
        end else begin
            window <= window | fill_bits;
            count  <= count_base;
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

    assign out_of_data = ended && count < 7'd15;

endmodule
