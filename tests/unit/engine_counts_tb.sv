// ============================================================================
// engine_counts_tb.sv : unit testbench of the count unit
// ============================================================================

`timescale 1ns / 1ps

module engine_counts_tb;

    localparam int CONTEXTS = 576;
    localparam int KINDS    = 5;
    localparam int ROWS     = 116;

    // ------------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------------

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        event_valid = 1'b0;
    logic [9:0]  event_context = '0;
    logic [4:0]  event_kinds = '0;
    logic        error_valid = 1'b0;
    logic [1:0]  error_status = '0;
    logic [15:0] error_tag = '0;
    logic        dump_start = 1'b0;
    logic [71:0] count_record;
    logic        count_valid;
    logic        count_ready = 1'b0;
    logic        busy;
    logic        idle;
    logic        clear_done;
    logic [4:0]  bist_fail;

    always #0.625 clk = ~clk;

    engine_counts dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_scan_en  (1'b0),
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
        .busy          (busy),
        .idle          (idle),
        .clear_done    (clear_done),
        .test_mode     (1'b0),
        .bist_local    (16'd0),
        .bist_fail     (bist_fail)
    );

    // ------------------------------------------------------------------------
    // Reference counters and expected records
    // ------------------------------------------------------------------------

    int          reference [CONTEXTS][KINDS];
    int          snapshot  [CONTEXTS][KINDS];
    logic [71:0] expected [$];
    int          failures;
    int          spills_seen;
    int          errors_seen;
    int          dump_records;
    bit          dumping;
    bit          fault;

    function automatic logic [71:0] spill_record(int context_number, int kind);
        return {2'd1, 10'(context_number), 45'd0, 3'(kind), 12'hFFF};
    endfunction

    function automatic logic [71:0] error_record(logic [1:0] status, logic [15:0] tag);
        return {2'd2, 52'd0, status, tag};
    endfunction

    task automatic fail(string message);
        failures++;
        if (failures <= 10) begin
            $display("FAIL at %0t: %s", $time, message);
        end
    endtask

    // ------------------------------------------------------------------------
    // RAM access behind the design
    // ------------------------------------------------------------------------

    function automatic logic [63:0] ram_row(int kind, int row);
        case (kind)
            0: return dut.u_count0.u_macro.memory[row];
            1: return dut.u_count1.u_macro.memory[row];
            2: return dut.u_count2.u_macro.memory[row];
            3: return dut.u_count3.u_macro.memory[row];
            default: return dut.u_count4.u_macro.memory[row];
        endcase
    endfunction

    task automatic set_ram_row(int kind, int row, logic [63:0] value);
        case (kind)
            0: dut.u_count0.u_macro.memory[row] = value;
            1: dut.u_count1.u_macro.memory[row] = value;
            2: dut.u_count2.u_macro.memory[row] = value;
            3: dut.u_count3.u_macro.memory[row] = value;
            default: dut.u_count4.u_macro.memory[row] = value;
        endcase
    endtask

    function automatic int ram_counter(int context_number, int kind);
        logic [63:0] row;
        row = ram_row(kind, context_number / 5);
        return int'(row[12 * (context_number % 5) +: 12]);
    endfunction

    task automatic check_ram(string phase);
        for (int context_number = 0; context_number < CONTEXTS; context_number++) begin
            for (int kind = 0; kind < KINDS; kind++) begin
                if (ram_counter(context_number, kind) !== reference[context_number][kind]) begin
                    fail($sformatf("%s: context %0d kind %0d holds %0d, expected %0d", phase,
                                   context_number, kind, ram_counter(context_number, kind),
                                   reference[context_number][kind]));
                end
            end
        end
    endtask

    task automatic preload(int hot_first, int hot_last);
        logic [63:0] row;
        int          value;
        for (int context_number = 0; context_number < CONTEXTS; context_number++) begin
            for (int kind = 0; kind < KINDS; kind++) begin
                if (context_number >= hot_first && context_number <= hot_last && kind == 4) begin
                    value = reference[context_number][3];
                end else if (context_number >= hot_first && context_number <= hot_last) begin
                    value = 4094 - $urandom_range(0, 40);
                end else begin
                    value = $urandom_range(0, 4094);
                end
                reference[context_number][kind] = value;
                row = ram_row(kind, context_number / 5);
                row[12 * (context_number % 5) +: 12] = 12'(value);
                set_ram_row(kind, context_number / 5, row);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Walker model
    // ------------------------------------------------------------------------

    // An event may be issued while busy was low two cycles earlier, which is
    // the latest that the walker reacts.
    logic [1:0] busy_history = 2'b11;

    always @(posedge clk) begin
        busy_history <= {busy_history[0], busy};
    end

    function automatic bit may_issue();
        return !busy_history[1];
    endfunction

    task automatic count_event(int context_number, logic [4:0] kinds);
        for (int kind = 0; kind < KINDS; kind++) begin
            if (kinds[kind]) begin
                if (reference[context_number][kind] == 4094) begin
                    reference[context_number][kind] = 0;
                    expected.push_back(spill_record(context_number, kind));
                end else begin
                    reference[context_number][kind]++;
                end
            end
        end
    endtask

    // One cycle of stimulus: an event (context_number < 0 for none) and an optional
    // error record in the same cycle.
    task automatic cycle(int context_number, logic [4:0] kinds, bit with_error);
        @(negedge clk);
        event_valid = 1'b0;
        error_valid = 1'b0;
        if (context_number >= 0 && may_issue()) begin
            event_valid   = 1'b1;
            event_context = 10'(context_number);
            event_kinds   = kinds;
            count_event(context_number, kinds);
        end
        if (with_error && may_issue()) begin
            error_valid  = 1'b1;
            error_status = 2'($urandom_range(1, 3));
            error_tag    = 16'($urandom);
            expected.push_back(error_record(error_status, error_tag));
        end
    endtask

    task automatic quiet(int cycles);
        repeat (cycles) begin
            cycle(-1, 5'd0, 1'b0);
        end
    endtask

    function automatic logic [4:0] random_kinds();
        case ($urandom_range(0, 4))
            0: return 5'b00001;
            1: return 5'b00010;
            2: return 5'b00100;
            3: return 5'b11000;
            default: return 5'b10000;
        endcase
    endfunction

    // Issue exactly one event, waiting out busy.
    task automatic issue(int context_number, logic [4:0] kinds);
        while (!may_issue()) begin
            quiet(1);
        end
        cycle(context_number, kinds, 1'b0);
    endtask

    // ------------------------------------------------------------------------
    // Count port monitor
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (rst_n && count_valid) begin
            if (count_record[71:70] == 2'd0) begin
                if (expected.size() != 0) begin
                    fail("COUNT record before every earlier record was sent");
                end
                if (!dumping || dump_records >= CONTEXTS) begin
                    fail("COUNT record outside a dump");
                end else begin
                    if (count_record[69:60] != 10'(dump_records)) begin
                        fail($sformatf("COUNT record for context %0d, expected %0d",
                                       count_record[69:60], dump_records));
                    end
                    for (int kind = 0; kind < KINDS; kind++) begin
                        if (count_record[12 * kind +: 12] !== 12'(snapshot[dump_records][kind])) begin
                            fail($sformatf("COUNT context %0d kind %0d is %0d, expected %0d",
                                           dump_records, kind, count_record[12 * kind +: 12],
                                           snapshot[dump_records][kind]));
                        end
                    end
                    dump_records++;
                end
            end else if (expected.size() == 0) begin
                fail($sformatf("unexpected record %h", count_record));
            end else begin
                if (count_record !== expected[0]) begin
                    fail($sformatf("record %h, expected %h", count_record, expected[0]));
                end
                if (count_record[71:70] == 2'd1) begin
                    spills_seen++;
                end else begin
                    errors_seen++;
                end
                void'(expected.pop_front());
            end
        end
    end

    // A record may only leave while the design's registered copy of ready
    // is high, so ready two edges earlier decides.
    logic [1:0] ready_history = 2'b00;

    always @(posedge clk) begin
        ready_history <= {ready_history[0], count_ready};
        if (rst_n && count_valid && !ready_history[1]) begin
            fail("record sent while ready was low");
        end
    end

    // No count RAM row is read in the cycle it is written.
    function automatic bit collision(logic read, logic write, logic [6:0] read_row,
                                     logic [6:0] write_row);
        return read && write && read_row == write_row;
    endfunction

    always @(posedge clk) begin
        if (rst_n && (collision(dut.u_count0.u_macro.ren_in, dut.u_count0.u_macro.wen_in,
                                dut.u_count0.u_macro.raddr_in, dut.u_count0.u_macro.waddr_in)
                   || collision(dut.u_count1.u_macro.ren_in, dut.u_count1.u_macro.wen_in,
                                dut.u_count1.u_macro.raddr_in, dut.u_count1.u_macro.waddr_in)
                   || collision(dut.u_count2.u_macro.ren_in, dut.u_count2.u_macro.wen_in,
                                dut.u_count2.u_macro.raddr_in, dut.u_count2.u_macro.waddr_in)
                   || collision(dut.u_count3.u_macro.ren_in, dut.u_count3.u_macro.wen_in,
                                dut.u_count3.u_macro.raddr_in, dut.u_count3.u_macro.waddr_in)
                   || collision(dut.u_count4.u_macro.ren_in, dut.u_count4.u_macro.wen_in,
                                dut.u_count4.u_macro.raddr_in, dut.u_count4.u_macro.waddr_in))) begin
            fail("count RAM row read in the cycle it is written");
        end
    end

    // Cases the stimulus must reach
    int forward_next;
    int forward_history;
    int double_spills;
    int triple_pushes;
    int queue_peak;

    logic [15:0] triple_slots;

    always @(posedge clk) begin
        if (rst_n) begin
            forward_next      += $countones(dut.hit_next);
            forward_history   += $countones(dut.hit_history & ~dut.hit_next);
            double_spills     += (dut.push_low && dut.push_high);
            triple_pushes     += (dut.push_low && dut.push_high && dut.push_error);
            if (dut.push_low && dut.push_high && dut.push_error) begin
                triple_slots[dut.queue_write] = 1'b1;
            end
            queue_peak         = (dut.queue_count > queue_peak) ? dut.queue_count : queue_peak;
        end
    end

    // Control outputs are never unknown once reset has acted.
    always @(posedge clk) begin
        if (rst_n && (^{count_valid, busy, idle, clear_done} === 1'bx)) begin
            fail($sformatf("control output unknown %b %b %b %b", count_valid, busy, idle, clear_done));
        end
    end

    // ------------------------------------------------------------------------
    // Phases
    // ------------------------------------------------------------------------

    task automatic reset_and_clear(int low_cycles);
        int waited;
        @(negedge clk);
        rst_n       = 1'b0;
        event_valid = 1'b0;
        error_valid = 1'b0;
        dump_start  = 1'b0;
        repeat (low_cycles) @(negedge clk);
        expected.delete();
        dumping = 1'b0;
        rst_n   = 1'b1;

        waited = 0;
        while (!clear_done) begin
            if (!busy) begin
                fail("busy low before the clear finished");
            end
            @(posedge clk);
            #0.1;
            waited++;
            if (waited > 200) begin
                fail("no clear_done");
                break;
            end
        end
        if (waited < ROWS) begin
            fail($sformatf("clear finished after %0d cycles", waited));
        end
        for (int context_number = 0; context_number < CONTEXTS; context_number++) begin
            for (int kind = 0; kind < KINDS; kind++) begin
                reference[context_number][kind] = 0;
            end
        end
        @(posedge clk);
        #0.1;
        if (clear_done) begin
            fail("clear_done longer than one cycle");
        end
        check_ram("clear");
    endtask

    task automatic wait_idle(string phase);
        int waited;
        waited = 0;
        quiet(1);
        while (!idle) begin
            quiet(1);
            waited++;
            if (waited > 20) begin
                fail($sformatf("%s: never idle", phase));
                break;
            end
        end
        check_ram(phase);
    endtask

    task automatic drain(string phase);
        int waited;
        waited = 0;
        count_ready = 1'b1;
        while (expected.size() != 0 && waited < 100) begin
            quiet(1);
            waited++;
        end
        if (expected.size() != 0) begin
            fail($sformatf("%s: %0d records never sent", phase, expected.size()));
        end
    endtask

    task automatic dump(string phase, bit random_ready);
        int cycles;
        for (int context_number = 0; context_number < CONTEXTS; context_number++) begin
            for (int kind = 0; kind < KINDS; kind++) begin
                snapshot[context_number][kind] = reference[context_number][kind];
            end
        end
        dump_records = 0;
        @(negedge clk);
        dump_start = 1'b1;
        dumping    = 1'b1;
        @(negedge clk);
        dump_start = 1'b0;
        cycles = 0;
        while (dump_records < CONTEXTS && cycles < 20000) begin
            @(negedge clk);
            if (random_ready) begin
                count_ready = ($urandom_range(0, 3) != 0);
            end
            cycles++;
        end
        count_ready = 1'b1;
        if (dump_records != CONTEXTS) begin
            fail($sformatf("%s: dump sent %0d records", phase, dump_records));
        end
        if (!random_ready) begin
            $display("%s: dump of %0d records took %0d cycles", phase, dump_records, cycles);
            if (cycles > CONTEXTS + 16) begin
                fail($sformatf("%s: dump too slow", phase));
            end
        end
        for (int context_number = 0; context_number < CONTEXTS; context_number++) begin
            for (int kind = 0; kind < KINDS; kind++) begin
                reference[context_number][kind] = 0;
            end
        end
        wait_idle({phase, " dump"});
        dumping = 1'b0;
    endtask

    // Runs of one context_number, and rotations over contexts that share a row, at
    // every spacing that the forwarding covers.
    task automatic directed_patterns();
        for (int spacing = 0; spacing < 5; spacing++) begin
            for (int period = 1; period <= 5; period++) begin
                for (int step = 0; step < 40; step++) begin
                    issue(100 + (step % period), (step % 3 == 0) ? 5'b11000 : 5'b00001);
                    quiet(spacing);
                end
            end
        end
        for (int step = 0; step < 200; step++) begin
            issue(200 + 5 * (step % 3) + (step % 2), random_kinds());
            quiet($urandom_range(0, 3));
        end
    endtask

    // Two spills and an error record in one cycle, starting at every queue
    // entry, so each entry takes each of the three pushes across the wrap.
    task automatic triple_push_sweep();
        int          context_number;
        logic [63:0] row;
        for (int step = 0; step < 32; step++) begin
            context_number = 500 + (step % 10);
            wait_idle("sweep");
            for (int kind = 3; kind < KINDS; kind++) begin
                reference[context_number][kind] = 4094;
                row = ram_row(kind, context_number / 5);
                row[12 * (context_number % 5) +: 12] = 12'd4094;
                set_ram_row(kind, context_number / 5, row);
            end
            while (!may_issue()) begin
                quiet(1);
            end
            cycle(context_number, 5'b11000, 1'b1);
        end
    endtask

    task automatic random_traffic(int events, int hot_first, int hot_last, bit stalls);
        int issued;
        int context_number;
        issued = 0;
        while (issued < events) begin
            if (stalls && $urandom_range(0, 199) == 0) begin
                count_ready = 1'b0;
            end else if (!count_ready && $urandom_range(0, 59) == 0) begin
                count_ready = 1'b1;
            end
            if ($urandom_range(0, 3) == 0) begin
                context_number = $urandom_range(0, CONTEXTS - 1);
            end else begin
                context_number = $urandom_range(hot_first, hot_last);
            end
            if (may_issue() && $urandom_range(0, 4) != 0) begin
                cycle(context_number, random_kinds(), $urandom_range(0, 150) == 0);
                issued++;
            end else begin
                cycle(-1, 5'd0, $urandom_range(0, 400) == 0);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Main sequence
    // ------------------------------------------------------------------------

    initial begin
        failures          = 0;
        forward_next      = 0;
        forward_history   = 0;
        double_spills     = 0;
        triple_pushes     = 0;
        queue_peak        = 0;
        triple_slots      = '0;
        spills_seen = 0;
        errors_seen = 0;
        dumping     = 1'b0;
        fault       = $test$plusargs("fault");
        count_ready = 1'b1;

        reset_and_clear(20);

        directed_patterns();
        wait_idle("directed");
        drain("directed");
        triple_push_sweep();
        wait_idle("sweep");
        drain("sweep");
        dump("directed", 1'b0);

        preload(140, 160);
        random_traffic(6000, 140, 160, 1'b1);
        wait_idle("stalls");
        if (fault) begin
            // Bad input: one counter changes behind the design's back.
            set_ram_row(2, 30, ram_row(2, 30) ^ 64'h1);
        end
        drain("stalls");
        dump("stalls", 1'b1);

        // Blocked count stream: every spill must wait in the queue.
        preload(300, 304);
        count_ready = 1'b0;
        for (int step = 0; step < 400; step++) begin
            cycle(300 + (step % 5), 5'b11000, step % 50 == 0);
        end
        quiet(200);
        if (!busy) begin
            fail("busy low with the count stream blocked");
        end
        wait_idle("blocked");
        drain("blocked");

        // Reset in mid-traffic, then events as soon as busy allows.
        preload(400, 420);
        count_ready = 1'b1;
        random_traffic(300, 400, 420, 1'b1);
        reset_and_clear(16);
        random_traffic(2000, 0, 20, 1'b1);
        wait_idle("after reset");
        drain("after reset");
        dump("after reset", 1'b0);

        $display("spill records %0d, error records %0d", spills_seen, errors_seen);
        $display("forwarded from the next image %0d, from the history %0d",
                 forward_next, forward_history);
        $display("double spills %0d, three records in one cycle %0d, queue peak %0d",
                 double_spills, triple_pushes, queue_peak);
        $display("queue entries that took three records in one cycle %b", triple_slots);
        if (spills_seen < 100 || errors_seen < 10 || forward_next < 100 || forward_history < 100
            || double_spills < 1 || queue_peak < 10 || triple_slots != 16'hFFFF) begin
            fail("stimulus missed a case");
        end
        if (failures == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL (%0d failures)", failures);
        end
        $finish;
    end

    initial begin
        #2000000;
        $display("BENCH FAIL (watchdog)");
        $finish;
    end

endmodule
