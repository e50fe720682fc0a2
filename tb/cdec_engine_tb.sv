// ============================================================================
// cdec_engine_tb.sv : self-checking testbench of the engine partition
// ============================================================================

`timescale 1ns/1ps

module cdec_engine_tb;

  import bench_pkg::*;

  localparam int PROGRAM_WORDS = 1 << 16;
  localparam int TILE_WORDS    = 1 << 20;
  localparam int COEF_BEATS    = 1 << 18;
  localparam int CONTEXTS      = 576;
  localparam int KINDS         = 5;
  localparam int COUNTERS      = CONTEXTS * KINDS;
  localparam int FRAMES        = 16;
  localparam int ERROR_RECORDS = 4096;
  localparam int MAX_TILES     = 4096;
  localparam int QUANTIZERS    = 32;
  localparam int END_WAIT      = 50000;

  localparam int OP_CONFIG   = 1;
  localparam int OP_TILE     = 2;
  localparam int OP_WAIT     = 3;
  localparam int OP_DUMP     = 4;
  localparam int OP_RESET    = 5;
  localparam int OP_BUSERROR = 6;
  localparam int OP_END      = 7;

  localparam int FEED_NORMAL    = 0;
  localparam int FEED_BUS_ERROR = 1;
  localparam int FEED_EMPTY     = 2;

  localparam logic [11:0] ADDRESS_QUANT      = 12'h400;
  localparam logic [11:0] ADDRESS_TILE_START = 12'h500;
  localparam logic [11:0] ADDRESS_DUMP       = 12'h501;

  localparam logic [1:0] BEAT_TILE_END = 2'd2;

  localparam logic [1:0] RECORD_COUNT      = 2'd0;
  localparam logic [1:0] RECORD_SPILL      = 2'd1;
  localparam logic [1:0] RECORD_TILE_ERROR = 2'd2;

  localparam logic [15:0] BIST_ACTIVE  = 16'h0001;
  localparam logic [15:0] BIST_VALID   = 16'h0002;
  localparam logic [15:0] BIST_WRITE   = 16'h0004;
  localparam logic [15:0] BIST_DATA    = 16'h0800;
  localparam logic [15:0] BIST_COMPARE = 16'h1000;
  localparam logic [15:0] BIST_END     = 16'h2000;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        core_clk       = 0;
  logic        core_rst_n     = 0;
  logic [63:0] fetch_data     = '0;
  logic        fetch_valid    = 0;
  logic        fetch_last     = 0;
  logic        fetch_error    = 0;
  logic        fetch_request;
  logic        config_valid   = 0;
  logic [11:0] config_address = '0;
  logic [31:0] config_data    = '0;
  logic        config_done;
  logic [71:0] count_record;
  logic        count_valid;
  logic        count_ready    = 1;
  logic [63:0] coef_data;
  logic        coef_valid;
  logic        coef_ready     = 1;
  logic [15:0] bist_command   = '0;
  logic [10:0] bist_fail;
  logic        bist_done;
  logic        test_mode      = 0;
  logic        test_scan_en   = 0;
  logic [3:0]  test_scan_in   = '0;
  logic [3:0]  test_scan_out;

  cdec_engine dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .fetch_data     (fetch_data),
    .fetch_valid    (fetch_valid),
    .fetch_last     (fetch_last),
    .fetch_error    (fetch_error),
    .fetch_request  (fetch_request),
    .config_valid   (config_valid),
    .config_address (config_address),
    .config_data    (config_data),
    .config_done    (config_done),
    .count_record   (count_record),
    .count_valid    (count_valid),
    .count_ready    (count_ready),
    .coef_data      (coef_data),
    .coef_valid     (coef_valid),
    .coef_ready     (coef_ready),
    .bist_command   (bist_command),
    .bist_fail      (bist_fail),
    .bist_done      (bist_done),
    .test_mode      (test_mode),
    .test_scan_en   (test_scan_en),
    .test_scan_in   (test_scan_in),
    .test_scan_out  (test_scan_out)
  );

  // ==========================================================================
  // Run options
  // ==========================================================================

  string       case_name         = "basic";
  string       case_path;
  real         period_ns         = 1.25;
  int unsigned seed              = 1;
  int unsigned drop_percent      = 0;
  int unsigned hold_count_cycles = 0;
  int unsigned latency_min       = 4;
  int unsigned latency_max       = 0;
  int unsigned gap_percent       = 0;
  int unsigned reset_cycles      = 16;
  int unsigned timeout_cycles    = 2000000;
  int unsigned step_limit        = 400000;
  int unsigned reset_low         = 0;
  int unsigned first_access      = 0;
  int unsigned bist_check        = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  longint unsigned cycle = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [31:0] program_words   [PROGRAM_WORDS];
  logic [63:0] tile_words      [TILE_WORDS];
  logic [63:0] coef_expected   [COEF_BEATS];
  logic [31:0] totals_expected [COUNTERS * FRAMES];
  logic [71:0] error_expected  [ERROR_RECORDS];

  int coef_count;
  int error_count;
  int frame_count;

  localparam string CASE_FILES [5] = '{"program.hex", "tiles.hex", "coef.hex", "totals.hex", "errors.hex"};

  task automatic load_case();

    foreach (program_words[i]) program_words[i] = '0;
    foreach (coef_expected[i]) coef_expected[i] = '1;
    foreach (error_expected[i]) error_expected[i] = '1;
    foreach (totals_expected[i]) totals_expected[i] = '1;

    foreach (CASE_FILES[i]) begin
      require_file({case_path, "/", CASE_FILES[i]});
    end
    if (failed) begin
      return;
    end
    $readmemh({case_path, "/program.hex"}, program_words);
    $readmemh({case_path, "/tiles.hex"}, tile_words);
    $readmemh({case_path, "/coef.hex"}, coef_expected);
    $readmemh({case_path, "/totals.hex"}, totals_expected);
    $readmemh({case_path, "/errors.hex"}, error_expected);

    // Unwritten entries keep their all-ones fill, which no beat type,
    // record type or frame total can take
    coef_count = 0;
    while (coef_count < COEF_BEATS && coef_expected[coef_count][63:62] != 2'b11) begin
      coef_count++;
    end
    error_count = 0;
    while (error_count < ERROR_RECORDS && error_expected[error_count][71:70] != 2'b11) begin
      error_count++;
    end
    frame_count = 0;
    while (frame_count < FRAMES && totals_expected[frame_count * COUNTERS] != '1) begin
      frame_count++;
    end
    $display("case %s: %0d coefficient beats, %0d error records, %0d frames", case_name, coef_count,
             error_count, frame_count);
  endtask

  // ==========================================================================
  // Output monitor
  // ==========================================================================

  // Written by the program thread before the write that uses it
  int unsigned next_tile_decisions = 0;
  int unsigned dump_frame          = 0;

  bit          clearing          = 1;
  bit          in_tile           = 0;
  bit          dump_active       = 0;
  int          tiles_started     = 0;
  int          tiles_done        = 0;
  int          tile_ends         = 0;
  int          dumps_checked     = 0;
  int          coef_index        = 0;
  int          error_index       = 0;
  int          dump_records      = 0;
  bit          reset_seen        = 0;
  logic [2:0]  coef_ready_seen   = '1;
  logic [2:0]  count_ready_seen  = '1;

  logic [15:0]     tile_tag         [MAX_TILES];
  int unsigned     tile_decisions   [MAX_TILES];
  longint unsigned tile_start_cycle [MAX_TILES];
  longint unsigned tile_end_cycle   [MAX_TILES];
  bit              tile_cut         [MAX_TILES];

  int unsigned spill_total [COUNTERS];
  int unsigned dump_count  [COUNTERS];
  bit          dump_seen   [CONTEXTS];

  task automatic skip_open_tiles();
    for (int tile = tile_ends; tile < tiles_started; tile++) begin
      while (coef_index < coef_count && coef_expected[coef_index][63:62] != BEAT_TILE_END) begin
        coef_index++;
      end
      if (coef_index < coef_count) begin
        coef_index++;
      end
      tile_cut[tile] = 1;
      $display("reset at cycle %0d cut tile %h short", cycle, tile_tag[tile]);
    end
    tile_ends = tiles_started;
  endtask

  task automatic check_frame(input int frame);
    int total;
    if (frame >= frame_count) begin
      fail($sformatf("dump asks for frame %0d, totals.hex has %0d", frame, frame_count));
    end
    for (int counter = 0; counter < COUNTERS; counter++) begin
      total = spill_total[counter] + dump_count[counter];
      if (total != totals_expected[frame * COUNTERS + counter]) begin
        fail($sformatf("frame %0d context %0d kind %0d: total %0d (spills %0d, dump %0d), expected %0d",
                       frame, counter / KINDS, counter % KINDS, total, spill_total[counter],
                       dump_count[counter], totals_expected[frame * COUNTERS + counter]));
      end
    end
    $display("frame %0d totals match at cycle %0d", frame, cycle);
  endtask

  task automatic take_count_record(input logic [71:0] record);
    int context_index;
    int kind;
    context_index = int'(record[69:60]);

    case (record[71:70])
      RECORD_COUNT: begin
        if (!dump_active) begin
          fail($sformatf("COUNT record %h with no dump running", record));
        end
        if (context_index >= CONTEXTS || dump_seen[context_index]) begin
          fail($sformatf("COUNT record %h repeats or exceeds a context", record));
        end
        dump_seen[context_index] = 1;
        for (kind = 0; kind < KINDS; kind++) begin
          dump_count[context_index * KINDS + kind] = int'(record[12 * kind +: 12]);
        end
        dump_records++;
        if (dump_records == CONTEXTS) begin
          check_frame(int'(dump_frame));
          foreach (spill_total[i]) spill_total[i] = 0;
          dump_active = 0;
          dumps_checked++;
        end
      end

      RECORD_SPILL: begin
        kind = int'(record[14:12]);
        if (context_index >= CONTEXTS || kind >= KINDS || record[11:0] != 12'd4095) begin
          fail($sformatf("malformed SPILL record %h", record));
        end
        if (dump_active && dump_records > 0) begin
          fail($sformatf("SPILL record %h after the dump's first COUNT record", record));
        end
        spill_total[context_index * KINDS + kind] += 4095;
      end

      RECORD_TILE_ERROR: begin
        if (error_index >= error_count) begin
          fail($sformatf("unexpected TILE_ERROR record %h", record));
        end
        if (record[71:70] != error_expected[error_index][71:70]
            || record[17:0] != error_expected[error_index][17:0]) begin
          fail($sformatf("TILE_ERROR record %0d: got %h, expected %h", error_index, record,
                         error_expected[error_index]));
        end
        error_index++;
      end

      default: fail($sformatf("count record %h has an unknown type", record));
    endcase
  endtask

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      if (!reset_seen) begin
        skip_open_tiles();
        foreach (spill_total[i]) spill_total[i] = 0;
        dump_active = 0;
      end
      reset_seen = 1;
      clearing = 1;
      in_tile = 0;
    end else begin
      reset_seen = 0;

      // Configuration writes
      if (config_valid && config_address == ADDRESS_TILE_START) begin
        if (clearing || in_tile || dump_active) begin
          fail("tile start sent to a busy engine");
        end
        if (tiles_started >= MAX_TILES) begin
          fail("too many tiles for the testbench");
        end
        tile_tag[tiles_started] = config_data[15:0];
        tile_decisions[tiles_started] = next_tile_decisions;
        tile_start_cycle[tiles_started] = cycle;
        tile_cut[tiles_started] = 0;
        tiles_started++;
        in_tile = 1;
      end
      if (config_valid && config_address == ADDRESS_DUMP) begin
        dump_active = 1;
        dump_records = 0;
        foreach (dump_seen[i]) dump_seen[i] = 0;
      end

      // Done pulses
      if (config_done) begin
        if (clearing) begin
          clearing = 0;
        end else if (in_tile) begin
          in_tile = 0;
          tiles_done++;
        end else begin
          fail($sformatf("config_done at cycle %0d with no tile running", cycle));
        end
      end

      // Coefficient beats
      if (coef_valid) begin
        if (coef_ready_seen == 3'b000) begin
          fail($sformatf("coefficient beat %h three cycles after coef_ready fell", coef_data));
        end
        if (coef_index >= coef_count) begin
          fail($sformatf("unexpected coefficient beat %h after all %0d expected", coef_data, coef_count));
        end
        if (coef_data !== coef_expected[coef_index]) begin
          fail($sformatf("coefficient beat %0d: got %h, expected %h", coef_index, coef_data,
                         coef_expected[coef_index]));
        end
        coef_index++;
        if (coef_data[63:62] == BEAT_TILE_END) begin
          if (tile_ends >= tiles_started) begin
            fail("TILE_END beat with no tile started");
          end
          tile_end_cycle[tile_ends] = cycle;
          tile_ends++;
        end
      end

      // Count records
      if (count_valid) begin
        if (count_ready_seen == 3'b000) begin
          fail($sformatf("count record %h three cycles after count_ready fell", count_record));
        end
        take_count_record(count_record);
      end
    end

    coef_ready_seen = {coef_ready_seen[1:0], coef_ready};
    count_ready_seen = {count_ready_seen[1:0], count_ready};
  end

  // ==========================================================================
  // Fetch feeder
  // ==========================================================================

  // Written by the program thread while the feeder is idle
  int unsigned feed_start = 0;
  int unsigned feed_count = 0;
  int unsigned feed_mode  = FEED_NORMAL;

  int unsigned     feed_random   = 0;
  bit              feed_armed    = 0;
  int unsigned     items_total   = 0;
  int unsigned     items_sent    = 0;
  int unsigned     items_asked   = 0;
  int unsigned     burst_left    = 0;
  longint unsigned request_due [$];

  always @(posedge core_clk) begin
    logic [63:0] word;
    logic        last;
    logic        error;

    fetch_valid <= 0;
    fetch_last <= 0;
    fetch_error <= 0;
    fetch_data <= '0;

    if (!core_rst_n) begin
      feed_armed = 0;
      burst_left = 0;
      request_due.delete();
    end else begin
      if (config_valid && config_address == ADDRESS_TILE_START) begin
        feed_armed = 1;
        items_sent = 0;
        burst_left = 0;
        request_due.delete();
        items_total = (feed_mode == FEED_EMPTY) ? 1 : feed_count + (feed_mode == FEED_BUS_ERROR ? 1 : 0);
        items_asked = 0;
      end

      // A tile that has ended gets no further bursts, but the rest of the
      // burst under way is still sent, since the engine must drop it
      if (config_done) begin
        feed_armed = 0;
        request_due.delete();
      end

      if (fetch_request && feed_armed && items_asked < items_total) begin
        request_due.push_back(cycle + 64'(random_range(feed_random, latency_min, latency_max)));
        items_asked += (items_total - items_asked > 8) ? 8 : items_total - items_asked;
      end

      if (burst_left == 0 && request_due.size() > 0 && request_due[0] <= cycle) begin
        void'(request_due.pop_front());
        burst_left = (items_total - items_sent > 8) ? 8 : items_total - items_sent;
      end

      if (burst_left > 0 && !random_percent(feed_random, gap_percent)) begin
        if (feed_mode == FEED_EMPTY) begin
          word = 64'd2;
          last = 0;
          error = 1;
        end else if (items_sent < feed_count) begin
          word = tile_words[feed_start + items_sent];
          last = (feed_mode == FEED_NORMAL) && (items_sent == feed_count - 1);
          error = 0;
        end else begin
          word = 64'd1;
          last = 0;
          error = 1;
        end
        fetch_valid <= 1;
        fetch_data <= word;
        fetch_last <= last;
        fetch_error <= error;
        items_sent++;
        burst_left--;
      end
    end
  end

  // ==========================================================================
  // Ready drops
  // ==========================================================================

  int unsigned coef_random      = 0;
  int unsigned count_random     = 0;
  int unsigned coef_drop_left   = 0;
  int unsigned count_drop_left  = 0;
  int unsigned count_hold_left  = 0;
  bit          count_hold_taken = 0;

  function automatic int unsigned drop_length(inout int unsigned state);
    if (random_percent(state, 25)) begin
      return random_range(state, 16, 300);
    end
    return random_range(state, 1, 4);
  endfunction

  always @(posedge core_clk) begin
    if (coef_drop_left > 0) begin
      coef_drop_left--;
    end else if (drop_percent > 0 && random_percent(coef_random, drop_percent)) begin
      coef_drop_left = drop_length(coef_random);
    end
    coef_ready <= (coef_drop_left == 0);
  end

  // The long hold starts with the first tile, so that its counters fill
  // while the count stream is blocked
  always @(posedge core_clk) begin
    if (!count_hold_taken && hold_count_cycles > 0 && core_rst_n && config_valid
        && config_address == ADDRESS_TILE_START) begin
      count_hold_taken = 1;
      count_hold_left = hold_count_cycles;
      $display("count_ready held low for %0d cycles from cycle %0d", hold_count_cycles, cycle);
    end
    if (count_hold_left > 0) begin
      count_hold_left--;
    end else if (count_drop_left > 0) begin
      count_drop_left--;
    end else if (drop_percent > 0 && random_percent(count_random, drop_percent)) begin
      count_drop_left = drop_length(count_random);
    end
    count_ready <= (count_hold_left == 0) && (count_drop_left == 0);
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  int              step_number      = 0;
  int unsigned     step_operation   = 0;
  longint unsigned step_start_cycle = 0;

  always @(posedge core_clk) begin
    if (cycle >= 64'(timeout_cycles)) begin
      fail($sformatf("watchdog: run exceeds %0d cycles in step %0d", timeout_cycles, step_number));
    end
    if (cycle - step_start_cycle >= 64'(step_limit)) begin
      fail($sformatf("watchdog: step %0d (operation %0d) stuck for %0d cycles, %0d of %0d beats seen",
                     step_number, step_operation, step_limit, coef_index, coef_count));
    end
  end

  // ==========================================================================
  // Program thread
  // ==========================================================================

  int unsigned quant_value   [QUANTIZERS];
  bit          quant_written [QUANTIZERS];

  task automatic next_cycle();
    @(posedge core_clk);
    #10ps;
  endtask

  task automatic wait_idle();
    while (clearing || in_tile || dump_active) begin
      next_cycle();
    end
  endtask

  task automatic write_config(input logic [11:0] address, input logic [31:0] data);
    config_valid = 1;
    config_address = address;
    config_data = data;
    next_cycle();
    config_valid = 0;
  endtask

  // Quantizer writes go to the next-tile set and are taken at any time.
  // Everything else reaches the engine only while it is idle, as the top
  // holds it.
  task automatic program_config(input logic [11:0] address, input logic [31:0] data);
    if (address == ADDRESS_TILE_START || address == ADDRESS_DUMP) begin
      fail($sformatf("CONFIG step writes address %h, which has its own step", address));
    end
    if (address >= ADDRESS_QUANT && address < ADDRESS_QUANT + 12'(QUANTIZERS)) begin
      quant_value[address[4:0]] = data;
      quant_written[address[4:0]] = 1;
    end else begin
      wait_idle();
    end
    write_config(address, data);
  endtask

  task automatic start_tile(input logic [31:0] tag, input int unsigned start, input int unsigned count,
                            input int unsigned decisions, input int unsigned mode);
    wait_idle();
    while (burst_left > 0) begin
      next_cycle();
    end
    if (start + count > TILE_WORDS) begin
      fail($sformatf("tile %h reaches past the tile word array", tag));
    end
    feed_start = start;
    feed_count = count;
    feed_mode = (mode == FEED_NORMAL && count == 0) ? FEED_EMPTY : mode;
    next_tile_decisions = decisions;
    write_config(ADDRESS_TILE_START, {16'd0, tag[15:0]});
  endtask

  task automatic dump_counts(input int unsigned frame);
    int checked;
    wait_idle();
    checked = dumps_checked;
    dump_frame = frame;
    write_config(ADDRESS_DUMP, 32'd0);
    while (dumps_checked == checked) begin
      next_cycle();
    end
  endtask

  // With +first_access, every quantizer written so far is overwritten with
  // a wrong value before the reset and rewritten from the first cycle after
  // it. A write lost in that cycle leaves the wrong value for the next tile.
  task automatic reset_engine(input int unsigned wait_cycles, input int unsigned low_cycles);
    int unsigned used;
    used = 0;
    if (first_access != 0) begin
      for (int index = 0; index < QUANTIZERS; index++) begin
        if (quant_written[index]) begin
          write_config(ADDRESS_QUANT + 12'(index), ~quant_value[index] & 32'h0000_ffff);
          used++;
        end
      end
    end
    while (used < wait_cycles) begin
      next_cycle();
      used++;
    end

    core_rst_n = 0;
    repeat (low_cycles) next_cycle();
    core_rst_n = 1;
    $display("reset released at cycle %0d", cycle);

    if (first_access != 0) begin
      for (int index = 0; index < QUANTIZERS; index++) begin
        if (quant_written[index]) begin
          write_config(ADDRESS_QUANT + 12'(index), quant_value[index]);
        end
      end
    end
  endtask

  task automatic bist_operation(input bit write, input logic [7:0] address, input bit data,
                                input bit compare);
    bist_command = BIST_ACTIVE | BIST_VALID | (write ? BIST_WRITE : 16'd0) | {5'd0, address, 3'd0}
                   | (data ? BIST_DATA : 16'd0) | (compare ? BIST_COMPARE : 16'd0);
    next_cycle();
  endtask

  task automatic bist_end();
    bist_command = BIST_ACTIVE | BIST_END;
    next_cycle();
    bist_command = BIST_ACTIVE;
  endtask

  task automatic wait_bist_done(input bit level);
    int waited;
    waited = 0;
    while (bist_done != level) begin
      next_cycle();
      waited++;
      if (waited > 200) begin
        fail($sformatf("bist_done not %0d within 200 cycles", level));
      end
    end
  endtask

  // Two short runs at addresses 0 and 1 of every macro, sent as the BIST
  // controller sends them. The first fails every macro on purpose and the
  // second shows the flags cleared. Both addresses are left at zero, so the
  // counts stay clear.
  task automatic check_bist();
    bist_operation(1, 8'd0, 0, 0);
    bist_operation(1, 8'd1, 1, 0);
    bist_operation(0, 8'd0, 0, 1);
    bist_operation(0, 8'd1, 1, 1);
    bist_command = BIST_ACTIVE;
    repeat (40) next_cycle();
    if (bist_fail != '0 || bist_done) begin
      fail($sformatf("BIST: fail %h done %0d after matching reads", bist_fail, bist_done));
    end
    bist_operation(0, 8'd0, 1, 1);
    bist_operation(1, 8'd1, 0, 0);
    bist_operation(0, 8'd1, 0, 1);
    bist_end();
    wait_bist_done(1);
    repeat (4) next_cycle();
    if (bist_fail != '1 || !bist_done) begin
      fail($sformatf("BIST: fail %h done %0d after a mismatch on every macro", bist_fail, bist_done));
    end
    bist_command = '0;
    wait_bist_done(0);

    bist_operation(0, 8'd0, 0, 1);
    bist_end();
    wait_bist_done(1);
    repeat (4) next_cycle();
    if (bist_fail != '0) begin
      fail($sformatf("BIST: fail %h not cleared when active rose", bist_fail));
    end
    bist_command = '0;
    wait_bist_done(0);
    $display("BIST collar check passed at cycle %0d", cycle);
  endtask

  task automatic finish_run();
    int    best;
    real   rate;
    longint unsigned cycles;

    while (coef_index < coef_count || error_index < error_count || in_tile || dump_active) begin
      if (cycle - step_start_cycle > 64'(END_WAIT)) begin
        fail($sformatf("END: %0d of %0d beats and %0d of %0d error records after %0d cycles", coef_index,
                       coef_count, error_index, error_count, END_WAIT));
      end
      next_cycle();
    end
    repeat (200) next_cycle();

    best = -1;
    for (int tile = 0; tile < tile_ends; tile++) begin
      if (!tile_cut[tile] && tile_decisions[tile] > 0
          && (best < 0 || tile_decisions[tile] > tile_decisions[best])) begin
        best = tile;
      end
    end
    if (best >= 0) begin
      cycles = tile_end_cycle[best] - tile_start_cycle[best];
      rate = real'(tile_decisions[best]) / real'(cycles);
      $display("tile %h: %0d decisions in %0d cycles", tile_tag[best], tile_decisions[best], cycles);
      $display("FIGURE decisions_per_cycle %.3f", rate);
    end

    $display("%0d tiles, %0d beats, %0d error records, %0d frames checked", tiles_done, coef_index,
             error_index, dumps_checked);
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  task automatic run_program();
    logic [31:0] operation;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] d;

    void'($value$plusargs("case=%s", case_name));
    case_path = {"tests/cases/engine/", case_name};
    void'($value$plusargs("case_path=%s", case_path));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("drop=%d", drop_percent));
    void'($value$plusargs("hold_count=%d", hold_count_cycles));
    void'($value$plusargs("latency=%d", latency_min));
    latency_max = latency_min;
    void'($value$plusargs("latency_max=%d", latency_max));
    void'($value$plusargs("gap=%d", gap_percent));
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("timeout=%d", timeout_cycles));
    void'($value$plusargs("step_limit=%d", step_limit));
    void'($value$plusargs("first_access=%d", first_access));
    void'($value$plusargs("reset_low=%d", reset_low));
    void'($value$plusargs("bist=%d", bist_check));
    feed_random = seed * 32'h9E37_79B9 + 1;
    coef_random = seed * 32'h85EB_CA6B + 2;
    count_random = seed * 32'hC2B2_AE35 + 3;

    load_case();
    if (failed) begin
      return;
    end

    // Power-up reset
    core_rst_n = 0;
    repeat (reset_cycles) next_cycle();
    core_rst_n = 1;

    if (bist_check != 0) begin
      wait_idle();
      check_bist();
    end

    for (int step = 0; 5 * step + 4 < PROGRAM_WORDS; step++) begin
      operation = program_words[5 * step];
      a = program_words[5 * step + 1];
      b = program_words[5 * step + 2];
      c = program_words[5 * step + 3];
      d = program_words[5 * step + 4];
      step_number = step;
      step_operation = operation;
      step_start_cycle = cycle;

      case (operation)
        OP_CONFIG:   program_config(a[11:0], b);
        OP_TILE:     start_tile(a, b, c, d, FEED_NORMAL);
        OP_WAIT: begin
          while (in_tile) begin
            next_cycle();
          end
        end
        OP_DUMP:     dump_counts(a);
        OP_RESET:    reset_engine(a, (reset_low > 0) ? reset_low : b);
        OP_BUSERROR: start_tile(a, b, c, d, FEED_BUS_ERROR);
        OP_END: begin
          finish_run();
          return;
        end
        default:     fail($sformatf("program step %0d has operation %0d", step, operation));
      endcase
    end
    fail("program has no END step");
  endtask

  initial begin
    run_program();
  end

endmodule
