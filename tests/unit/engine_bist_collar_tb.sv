// ============================================================================
// engine_bist_collar_tb.sv : unit testbench of the BIST collar and wrappers
// ============================================================================

`timescale 1ns / 1ps

module engine_bist_collar_tb;

    localparam int COMPARE_LATENCY = 3;

    // ------------------------------------------------------------------------
    // Designs under test
    // ------------------------------------------------------------------------

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        test_mode = 1'b0;
    logic [15:0] bist_command = '0;

    logic        sram_fail;
    logic        sram_enable = 1'b0;
    logic        sram_write = 1'b0;
    logic [7:0]  sram_address = '0;
    logic [63:0] sram_write_data = '0;
    logic [63:0] sram_read_data;

    logic        regfile_fail;
    logic        regfile_read = 1'b0;
    logic [5:0]  regfile_read_address = '0;
    logic [63:0] regfile_read_data;
    logic        regfile_write = 1'b0;
    logic [5:0]  regfile_write_address = '0;
    logic [63:0] regfile_write_data = '0;
    logic [63:0] regfile_write_mask = '0;

    always #0.625 clk = ~clk;

    engine_sram_256x64 u_sram (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_mode    (test_mode),
        .bist_command (bist_command),
        .bist_fail    (sram_fail),
        .enable       (sram_enable),
        .write        (sram_write),
        .address      (sram_address),
        .write_data   (sram_write_data),
        .read_data    (sram_read_data)
    );

    engine_regfile_64x64 u_regfile (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .bist_command  (bist_command),
        .bist_fail     (regfile_fail),
        .read_enable   (regfile_read),
        .read_address  (regfile_read_address),
        .read_data     (regfile_read_data),
        .write_enable  (regfile_write),
        .write_address (regfile_write_address),
        .write_data    (regfile_write_data),
        .write_mask    (regfile_write_mask)
    );

    // ------------------------------------------------------------------------
    // Checking
    // ------------------------------------------------------------------------

    int failures = 0;
    int cycle_count = 0;

    task automatic fail(string message);
        failures++;
        if (failures <= 10) begin
            $display("FAIL at cycle %0d: %s", cycle_count, message);
        end
    endtask

    always @(posedge clk) begin
        cycle_count <= cycle_count + 1;
    end

    // The macros are never enabled in test mode.
    always @(posedge clk) begin
        if (test_mode && (u_sram.u_macro.ce_in !== 1'b0 || u_regfile.u_macro.ren_in !== 1'b0
                          || u_regfile.u_macro.wen_in !== 1'b0)) begin
            fail("macro enabled in test mode");
        end
    end

    always @(posedge clk) begin
        if (rst_n && u_regfile.u_macro.ren_in && u_regfile.u_macro.wen_in
            && u_regfile.u_macro.raddr_in == u_regfile.u_macro.waddr_in) begin
            fail("register file row read in the cycle it is written");
        end
    end

    logic [63:0] sram_model    [0:255];
    logic [63:0] regfile_model [0:63];

    task automatic check_contents(string phase);
        for (int row = 0; row < 256; row++) begin
            if (u_sram.u_macro.memory[row] !== sram_model[row]) begin
                fail($sformatf("%s: SRAM row %0d changed", phase, row));
            end
        end
        for (int row = 0; row < 64; row++) begin
            if (u_regfile.u_macro.memory[row] !== regfile_model[row]) begin
                fail($sformatf("%s: register file row %0d changed", phase, row));
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Functional access through the collar
    // ------------------------------------------------------------------------

    task automatic functional_traffic(int cycles);
        logic        sram_pending = 1'b0;
        logic [7:0]  sram_pending_address;
        logic        regfile_pending = 1'b0;
        logic [5:0]  regfile_pending_address;
        logic [63:0] data;
        logic [63:0] mask;
        repeat (cycles) begin
            @(negedge clk);
            if (sram_pending && sram_read_data !== sram_model[sram_pending_address]) begin
                fail($sformatf("SRAM read of row %0d", sram_pending_address));
            end
            if (regfile_pending && regfile_read_data !== regfile_model[regfile_pending_address]) begin
                fail($sformatf("register file read of row %0d", regfile_pending_address));
            end

            sram_enable     = $urandom_range(0, 3) != 0;
            sram_write      = $urandom_range(0, 1);
            sram_address    = 8'($urandom);
            sram_write_data = {$urandom, $urandom};
            sram_pending    = sram_enable & ~sram_write;
            sram_pending_address = sram_address;
            if (sram_enable && sram_write) begin
                sram_model[sram_address] = sram_write_data;
            end

            regfile_write         = $urandom_range(0, 1);
            regfile_write_address = 6'($urandom);
            data                  = {$urandom, $urandom};
            mask                  = {$urandom, $urandom};
            regfile_write_data    = data;
            regfile_write_mask    = mask;
            regfile_read          = $urandom_range(0, 1);
            regfile_read_address  = 6'($urandom);
            if (regfile_read && regfile_write && regfile_read_address == regfile_write_address) begin
                regfile_read_address = regfile_read_address + 6'd1;
            end
            regfile_pending         = regfile_read;
            regfile_pending_address = regfile_read_address;
            if (regfile_write) begin
                regfile_model[regfile_write_address] =
                    (regfile_model[regfile_write_address] & ~mask) | (data & mask);
            end
        end
        @(negedge clk);
        if (sram_pending && sram_read_data !== sram_model[sram_pending_address]) begin
            fail($sformatf("SRAM read of row %0d", sram_pending_address));
        end
        if (regfile_pending && regfile_read_data !== regfile_model[regfile_pending_address]) begin
            fail($sformatf("register file read of row %0d", regfile_pending_address));
        end
        sram_enable   = 1'b0;
        regfile_read  = 1'b0;
        regfile_write = 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // BIST commands
    // ------------------------------------------------------------------------

    function automatic logic [15:0] command(bit valid, bit write, int address, bit data,
                                            bit compare, bit last);
        return {2'b00, last, compare, data, 8'(address), write, valid, 1'b1};
    endfunction

    task automatic send(logic [15:0] value);
        @(negedge clk);
        bist_command = value;
    endtask

    // Cycle at which the read of a marked address was on the command bus
    int marked_read_cycle;

    // March C-: w0; r0 w1; r1 w0 ascending; r0 w1; r1 w0 descending; r0.
    task automatic march(int marked_element, int marked_address);
        int address;
        bit read_data;
        send(16'h0001);
        send(16'h0001);
        for (int element = 0; element < 6; element++) begin
            for (int step = 0; step < 256; step++) begin
                address   = (element == 3 || element == 4) ? 255 - step : step;
                read_data = (element == 2 || element == 4);
                if (element == 0) begin
                    send(command(1'b1, 1'b1, address, 1'b0, 1'b0, 1'b0));
                end else begin
                    send(command(1'b1, 1'b0, address, read_data, 1'b1,
                                 element == 5 && step == 255));
                    if (element == marked_element && address == marked_address) begin
                        marked_read_cycle = cycle_count;
                    end
                    if (element != 5) begin
                        send(command(1'b1, 1'b1, address, ~read_data, 1'b0, 1'b0));
                    end
                end
            end
        end
        send(16'h0001);
        repeat (COMPARE_LATENCY + 2) send(16'h0001);
        send(16'h0000);
        send(16'h0000);
    endtask

    // ------------------------------------------------------------------------
    // Fail flag timing
    // ------------------------------------------------------------------------

    logic regfile_fail_seen = 1'b0;
    int   regfile_fail_cycle;

    always @(negedge clk) begin
        if (regfile_fail && !regfile_fail_seen) begin
            regfile_fail_cycle = cycle_count;
        end
        regfile_fail_seen = regfile_fail;
    end

    // ------------------------------------------------------------------------
    // Main sequence
    // ------------------------------------------------------------------------

    initial begin
        for (int row = 0; row < 256; row++) begin
            sram_model[row]             = {$urandom, $urandom};
            u_sram.u_macro.memory[row] = sram_model[row];
        end
        for (int row = 0; row < 64; row++) begin
            regfile_model[row]             = {$urandom, $urandom};
            u_regfile.u_macro.memory[row] = regfile_model[row];
        end
        repeat (10) @(negedge clk);
        rst_n = 1'b1;
        @(negedge clk);
        if (sram_fail !== 1'b0 || regfile_fail !== 1'b0) begin
            fail("fail flags not clear after reset");
        end

        functional_traffic(400);
        check_contents("functional");

        // Test mode with every enable and command active
        test_mode = 1'b1;
        for (int step = 0; step < 64; step++) begin
            @(negedge clk);
            bist_command          = 16'($urandom) | 16'h0003;
            sram_enable           = 1'b1;
            sram_write            = 1'b1;
            regfile_read          = 1'b1;
            regfile_write         = 1'b1;
            regfile_write_address = 6'(step);
        end
        @(negedge clk);
        bist_command  = '0;
        sram_enable   = 1'b0;
        regfile_read  = 1'b0;
        regfile_write = 1'b0;
        repeat (2) @(negedge clk);
        test_mode = 1'b0;
        repeat (4) @(negedge clk);
        check_contents("test mode");

        // Faulty register file word: flagged exactly COMPARE_LATENCY cycles
        // after its compare read is on the bus, and only in that wrapper.
        fork
            march(1, 10);
            begin
                repeat (260) @(negedge clk);
                u_regfile.u_macro.memory[10] = 64'h8;
            end
        join
        if (regfile_fail !== 1'b1 || sram_fail !== 1'b0) begin
            fail($sformatf("fault run: fail flags %b %b", sram_fail, regfile_fail));
        end else if (regfile_fail_cycle - marked_read_cycle != COMPARE_LATENCY) begin
            fail($sformatf("fail flag after %0d cycles", regfile_fail_cycle - marked_read_cycle));
        end

        // Clean run: the flags clear when active rises and stay clear.
        fork
            march(-1, -1);
            begin
                repeat (3) @(negedge clk);
                if (regfile_fail !== 1'b0) begin
                    fail("fail flag not cleared when active rose");
                end
                if ($test$plusargs("fault")) begin
                    // Bad input: a word changes under a clean run.
                    repeat (900) @(negedge clk);
                    u_sram.u_macro.memory[100] = 64'h100;
                end
            end
        join
        if (regfile_fail !== 1'b0 || sram_fail !== 1'b0) begin
            fail($sformatf("clean run: fail flags %b %b", sram_fail, regfile_fail));
        end
        for (int row = 0; row < 256; row++) begin
            sram_model[row] = '0;
        end
        for (int row = 0; row < 64; row++) begin
            regfile_model[row] = '0;
        end
        check_contents("after March");

        // Addresses beyond the register file's depth reach only the SRAM.
        send(16'h0001);
        send(command(1'b1, 1'b1, 69, 1'b1, 1'b0, 1'b0));
        send(command(1'b1, 1'b0, 70, 1'b1, 1'b1, 1'b0));
        repeat (COMPARE_LATENCY + 1) send(16'h0001);
        send(16'h0000);
        sram_model[69] = '1;
        check_contents("depth");
        if (regfile_fail !== 1'b0 || sram_fail !== 1'b1) begin
            fail($sformatf("depth run: fail flags %b %b", sram_fail, regfile_fail));
        end

        functional_traffic(200);
        check_contents("functional after BIST");

        if (failures == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL (%0d failures)", failures);
        end
        $finish;
    end

    initial begin
        #100000;
        $display("BENCH FAIL (watchdog)");
        $finish;
    end

endmodule
