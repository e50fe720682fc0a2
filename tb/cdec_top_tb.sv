// ============================================================================
// cdec_top_tb.sv : self-checking testbench of the coefficient decoder
// ============================================================================

`timescale 1ns/1ps

module cdec_top_tb;

  import bench_pkg::*;

`ifdef BENCH_ENGINES
  localparam int ENGINES        = `BENCH_ENGINES;
`else
  localparam int ENGINES        = 6;
`endif
  localparam int PROGRAM_WORDS  = 1 << 16;
  localparam int PACKET_WORDS   = 1 << 18;
  localparam int COEF_BEATS     = 1 << 16;
  localparam int RECORDS        = 4096;
  localparam int CONTEXTS       = 576;
  localparam int KINDS          = 5;
  localparam int COUNTERS       = CONTEXTS * KINDS;
  localparam int FRAMES         = 16;
  localparam int MAX_TILES      = 256;
  localparam int QUANTIZERS     = 32;
  localparam int END_WAIT       = 50000;
  localparam int CLOSED_CYCLES  = 116;
  localparam int OPEN_CYCLES    = 160;
  localparam int MERGE_LIMIT    = 700;
  localparam int BIST_LIMIT     = 40000;

  localparam int OP_CONFIG     = 1;
  localparam int OP_TILE       = 2;
  localparam int OP_WAIT       = 3;
  localparam int OP_DUMP       = 4;
  localparam int OP_RESET      = 5;
  localparam int OP_BUSERROR   = 6;
  localparam int OP_END        = 7;
  localparam int OP_LINK_RESET = 8;

  localparam logic [3:0] PACKET_TABLE_ROW    = 4'd1;
  localparam logic [3:0] PACKET_QUANT        = 4'd2;
  localparam logic [3:0] PACKET_TILE_START   = 4'd3;
  localparam logic [3:0] PACKET_END_OF_FRAME = 4'd4;
  localparam logic [3:0] PACKET_BIST_START   = 4'd5;

  localparam logic [3:0] RECORD_COUNT      = 4'd1;
  localparam logic [3:0] RECORD_SPILL      = 4'd2;
  localparam logic [3:0] RECORD_TILE_ERROR = 4'd3;
  localparam logic [3:0] RECORD_BIST       = 4'd4;

  localparam logic [1:0] BEAT_TILE_END = 2'd2;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic                   core_clk     = 0;
  logic                   core_rst_n   = 0;
  logic [2:0]             axi_arid;
  logic [39:0]            axi_araddr;
  logic [7:0]             axi_arlen;
  logic [2:0]             axi_arsize;
  logic [1:0]             axi_arburst;
  logic                   axi_arvalid;
  logic                   axi_arready;
  logic [2:0]             axi_rid;
  logic [255:0]           axi_rdata;
  logic [1:0]             axi_rresp;
  logic                   axi_rlast;
  logic                   axi_rvalid;
  logic                   axi_rready;
  logic [31:0]            config_data  = '0;
  logic                   config_valid = 0;
  logic                   config_ready;
  logic [127:0]           count_data;
  logic                   count_valid;
  logic                   count_ready  = 1;
  logic [ENGINES*64-1:0]  coef_data;
  logic [ENGINES-1:0]     coef_valid;
  logic [ENGINES-1:0]     coef_ready   = '1;
  logic                   test_mode    = 0;
  logic                   test_scan_en = 0;
  logic [31:0]            test_scan_in = '0;
  logic [31:0]            test_scan_out;

  // The engine count is overridden only for the runs that ask for it, so
  // the plain build keeps the design's own parameters
  cdec_top
`ifdef BENCH_ENGINES
    #(.ENGINES (`BENCH_ENGINES))
`endif
  dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .axi_arid      (axi_arid),
    .axi_araddr    (axi_araddr),
    .axi_arlen     (axi_arlen),
    .axi_arsize    (axi_arsize),
    .axi_arburst   (axi_arburst),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_rid       (axi_rid),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .config_data   (config_data),
    .config_valid  (config_valid),
    .config_ready  (config_ready),
    .count_data    (count_data),
    .count_valid   (count_valid),
    .count_ready   (count_ready),
    .coef_data     (coef_data),
    .coef_valid    (coef_valid),
    .coef_ready    (coef_ready),
    .test_mode     (test_mode),
    .test_scan_en  (test_scan_en),
    .test_scan_in  (test_scan_in),
    .test_scan_out (test_scan_out)
  );

  // The slave shares core_rst_n, which is the AXI reset, so it abandons
  // every outstanding read while the pin is low
  axi_read_slave #(
    .ID_BITS (3)
  ) memory (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .arid    (axi_arid),
    .araddr  (axi_araddr),
    .arlen   (axi_arlen),
    .arsize  (axi_arsize),
    .arburst (axi_arburst),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .rid     (axi_rid),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready)
  );

  // ==========================================================================
  // Run options
  // ==========================================================================

  string       case_name      = "workload";
  string       case_path;
  real         period_ns      = 1.25;
  int unsigned seed           = 1;
  int unsigned drop_percent   = 0;
  int unsigned gap_percent    = 0;
  int unsigned latency_min    = 2;
  int unsigned latency_max    = 40;
  int unsigned ar_ready       = 70;
  int unsigned r_gap          = 0;
  int unsigned reset_cycles   = 16;
  int unsigned timeout_cycles = 2000000;
  int unsigned step_limit     = 400000;
  int unsigned reset_low      = 0;
  int unsigned first_access   = 0;
  int unsigned hold_count     = 0;
  int unsigned bist_fault     = 0;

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

  localparam string CASE_FILES [5] = '{"program.hex", "packets.hex", "memory.hex", "totals.hex",
                                       "records.hex"};

  logic [31:0]  program_words   [PROGRAM_WORDS];
  logic [31:0]  packet_words    [PACKET_WORDS];
  logic [63:0]  coef_file       [COEF_BEATS];
  logic [63:0]  coef_expected   [ENGINES * COEF_BEATS];
  logic [31:0]  totals_expected [COUNTERS * FRAMES];
  logic [127:0] record_file     [RECORDS];
  logic [127:0] error_expected  [ENGINES * RECORDS];
  logic [127:0] bist_expected   [RECORDS];

  int coef_count  [ENGINES];
  int error_count [ENGINES];
  int bist_count;
  int frame_count;

  int unsigned tile_step_decisions [int unsigned];

  // Resets tied to link words, by the index of the word
  int          cut_offset_ps [int unsigned];
  int unsigned cut_hold      [int unsigned];
  int unsigned cut_low       [int unsigned];
  int unsigned cut_resume    [int unsigned];
  bit          cut_played    [int unsigned];

  task automatic load_case();
    int engine;

    foreach (CASE_FILES[i]) begin
      require_file({case_path, "/", CASE_FILES[i]});
    end
    for (engine = 0; engine < ENGINES; engine++) begin
      require_file($sformatf("%s/coef_%0d.hex", case_path, engine));
    end
    if (file_exists($sformatf("%s/coef_%0d.hex", case_path, ENGINES))) begin
      fail($sformatf("case %s is built for more than the testbench's %0d engines", case_name, ENGINES));
    end
    if (failed) begin
      return;
    end

    foreach (program_words[i]) program_words[i] = '0;
    foreach (totals_expected[i]) totals_expected[i] = '1;
    foreach (record_file[i]) record_file[i] = '1;
    $readmemh({case_path, "/program.hex"}, program_words);
    $readmemh({case_path, "/packets.hex"}, packet_words);
    $readmemh({case_path, "/totals.hex"}, totals_expected);
    $readmemh({case_path, "/records.hex"}, record_file);
    memory.load({case_path, "/memory.hex"});

    // Unwritten entries keep their all-ones fill, which no beat type,
    // record type or frame total can take
    for (engine = 0; engine < ENGINES; engine++) begin
      foreach (coef_file[i]) coef_file[i] = '1;
      $readmemh($sformatf("%s/coef_%0d.hex", case_path, engine), coef_file);
      coef_count[engine] = 0;
      while (coef_count[engine] < COEF_BEATS && coef_file[coef_count[engine]][63:62] != 2'b11) begin
        coef_expected[engine * COEF_BEATS + coef_count[engine]] = coef_file[coef_count[engine]];
        coef_count[engine]++;
      end
      error_count[engine] = 0;
    end

    bist_count = 0;
    for (int record = 0; record < RECORDS && record_file[record][127:124] != 4'hf; record++) begin
      case (record_file[record][127:124])
        RECORD_TILE_ERROR: begin
          engine = int'(record_file[record][114:112]);
          error_expected[engine * RECORDS + error_count[engine]] = record_file[record];
          error_count[engine]++;
        end
        RECORD_BIST: begin
          bist_expected[bist_count] = record_file[record];
          bist_count++;
        end
        default: fail($sformatf("records.hex entry %0d has type %0d", record, record_file[record][127:124]));
      endcase
    end

    frame_count = 0;
    while (frame_count < FRAMES && totals_expected[frame_count * COUNTERS] != '1) begin
      frame_count++;
    end

    // TILE and BUSERROR steps describe the link traffic and the memory, so
    // they are taken before the program runs
    for (int step = 0; 5 * step + 4 < PROGRAM_WORDS && program_words[5 * step] != OP_END; step++) begin
      if (program_words[5 * step] == OP_TILE) begin
        tile_step_decisions[program_words[5 * step + 1]] = program_words[5 * step + 4];
      end
      if (program_words[5 * step] == OP_BUSERROR) begin
        memory.arm_error(longint'(program_words[5 * step + 1]));
      end
      if (program_words[5 * step] == OP_LINK_RESET) begin
        take_cut_step(step);
      end
    end
    $display("case %s: %0d BIST records, %0d frames", case_name, bist_count, frame_count);
    for (engine = 0; engine < ENGINES; engine++) begin
      $display("engine %0d: %0d coefficient beats, %0d error records", engine, coef_count[engine],
               error_count[engine]);
    end
  endtask

  task automatic take_cut_step(input int step);
    int unsigned word;
    int          offset;
    int unsigned hold;
    int unsigned low;
    int unsigned resume;
    word = program_words[5 * step + 1];
    offset = int'(program_words[5 * step + 2]);
    hold = 32'(program_words[5 * step + 3][31:16]);
    low = 32'(program_words[5 * step + 3][15:0]);
    resume = program_words[5 * step + 4];
    if (cut_offset_ps.exists(word)) begin
      fail($sformatf("program step %0d cuts link word %0d a second time", step, word));
    end
    if (offset == 0 || low == 0 || resume <= word) begin
      fail($sformatf("program step %0d has a LINK_RESET the testbench cannot play", step));
    end
    if (offset > 0 && hold != 0) begin
      fail($sformatf("program step %0d holds a word that was accepted", step));
    end
    if (hold > low) begin
      fail($sformatf("program step %0d holds link word %0d past the reset", step, word));
    end
    cut_offset_ps[word] = offset;
    cut_hold[word] = hold;
    cut_low[word] = low;
    cut_resume[word] = resume;
    cut_played[word] = 0;
  endtask

  // ==========================================================================
  // Port monitor
  // ==========================================================================

  // Link word being offered, written by the program thread
  int link_offer_index = -1;

  int              link_words_accepted = 0;
  logic [31:0]     packet              [5];
  int              packet_length       = 0;
  int              packet_needed       = 0;
  int              packet_first_index  = -1;

  int              tiles_started [ENGINES];
  int              tile_ends     [ENGINES];
  int              coef_index    [ENGINES];
  int              error_index   [ENGINES];
  bit              ar_tile_valid [ENGINES];

  logic [15:0]     tile_tag         [ENGINES * MAX_TILES];
  int unsigned     tile_decisions   [ENGINES * MAX_TILES];
  longint unsigned tile_start_cycle [ENGINES * MAX_TILES];
  longint unsigned tile_end_cycle   [ENGINES * MAX_TILES];
  longint unsigned tile_address     [ENGINES * MAX_TILES];
  int              tile_bursts      [ENGINES * MAX_TILES];
  int              tile_issued      [ENGINES * MAX_TILES];
  bit              tile_cut         [ENGINES * MAX_TILES];

  int unsigned     quant_value   [ENGINES * QUANTIZERS];
  bit              quant_written [ENGINES * QUANTIZERS];

  bit              merge_active        = 0;
  bit              merge_ready_low     = 0;
  int              merge_records       = 0;
  longint unsigned merge_start_cycle   = 0;
  int              merge_cycles        = -1;
  longint unsigned last_tile_end_cycle = 0;

  int unsigned     spill_total    [COUNTERS];
  int unsigned     count_total    [COUNTERS];
  int unsigned     frame_snapshot [COUNTERS * FRAMES];
  bit              snapshot_cut   [FRAMES];
  int              snapshots      = 0;

  bit              bist_active        = 0;
  longint unsigned bist_start_cycle   = 0;
  int              bist_index         = 0;
  int              bist_cycles        = -1;
  bit              bist_fault_applied = 0;

  int              late_beats        = 0;
  bit              reset_seen        = 0;
  int              cycles_since_open = 0;
  bit              first_word_wait   = 0;

  logic [ENGINES-1:0]    coef_stalled   = '0;
  logic [ENGINES*64-1:0] coef_previous  = '0;
  bit                    count_stalled  = 0;
  logic [127:0]          count_previous = '0;

  initial begin
    foreach (tiles_started[e]) begin
      tiles_started[e] = 0;
      tile_ends[e] = 0;
      coef_index[e] = 0;
      error_index[e] = 0;
      ar_tile_valid[e] = 0;
    end
    foreach (quant_written[i]) quant_written[i] = 0;
    foreach (spill_total[i]) spill_total[i] = 0;
    foreach (count_total[i]) count_total[i] = 0;
  end

  function automatic bit outputs_closed();
    return !axi_arvalid && !axi_rready && !config_ready && !count_valid && coef_valid == '0;
  endfunction

  // A reset ends every tile whose TILE_END beat has not been seen. Its
  // beats were compared as far as they came, and the rest of its expected
  // beats are skipped.
  task automatic cut_open_work();
    int slot;
    for (int engine = 0; engine < ENGINES; engine++) begin
      for (int tile = tile_ends[engine]; tile < tiles_started[engine]; tile++) begin
        slot = engine * MAX_TILES + tile;
        while (coef_index[engine] < coef_count[engine]
               && coef_expected[engine * COEF_BEATS + coef_index[engine]][63:62] != BEAT_TILE_END) begin
          coef_index[engine]++;
        end
        if (coef_index[engine] < coef_count[engine]) begin
          coef_index[engine]++;
        end
        tile_cut[slot] = 1;
        $display("reset at cycle %0d cut engine %0d tile %h short", cycle, engine, tile_tag[slot]);
      end
      tile_ends[engine] = tiles_started[engine];
      ar_tile_valid[engine] = 0;
    end

    bist_fault_applied = 0;
    if (bist_active) begin
      bist_active = 0;
      if (bist_index < bist_count) begin
        bist_index++;
      end
    end
    if (merge_active) begin
      merge_active = 0;
      if (snapshots < FRAMES) begin
        snapshot_cut[snapshots] = 1;
        snapshots++;
      end
    end
    foreach (spill_total[i]) spill_total[i] = 0;
    foreach (count_total[i]) count_total[i] = 0;
    packet_length = 0;
  endtask

  task automatic take_address();
    int engine;
    int slot;
    longint unsigned expected;
    engine = int'(axi_arid);
    if (engine >= ENGINES || !ar_tile_valid[engine]) begin
      fail($sformatf("AXI read of %h for engine %0d, which has no tile", axi_araddr, engine));
    end
    slot = engine * MAX_TILES + tiles_started[engine] - 1;
    expected = tile_address[slot] + 64'(64 * tile_issued[slot]);
    if (tile_issued[slot] >= tile_bursts[slot]) begin
      fail($sformatf("engine %0d reads %h past the %0d bursts of tile %h", engine, axi_araddr,
                     tile_bursts[slot], tile_tag[slot]));
    end
    if (longint'(axi_araddr) != expected) begin
      fail($sformatf("engine %0d burst %0d of tile %h at %h, expected %h", engine, tile_issued[slot],
                     tile_tag[slot], axi_araddr, expected));
    end
    tile_issued[slot]++;
  endtask

  task automatic start_packet_effects();
    int engine;
    int slot;
    int index;

    case (packet[0][31:28])
      PACKET_QUANT: begin
        index = int'(packet[0][4:0]);
        for (engine = 0; engine < ENGINES; engine++) begin
          if (packet[0][20 + engine]) begin
            quant_value[engine * QUANTIZERS + index] = {16'd0, packet[1][15:0]};
            quant_written[engine * QUANTIZERS + index] = 1;
          end
        end
      end

      PACKET_TILE_START: begin
        engine = int'(packet[0][26:24]);
        // The block drops a tile start for an engine that is not built, so
        // nothing is expected from it. A read for it fails take_address.
        if (engine >= ENGINES) begin
          return;
        end
        if (tiles_started[engine] >= MAX_TILES) begin
          fail("too many tiles for the testbench");
        end
        slot = engine * MAX_TILES + tiles_started[engine];
        tile_tag[slot] = packet[0][15:0];
        tile_decisions[slot] = tile_step_decisions.exists(packet_first_index)
                               ? tile_step_decisions[packet_first_index] : 0;
        tile_start_cycle[slot] = cycle;
        tile_address[slot] = {24'd0, packet[2][23:16], packet[1]};
        tile_bursts[slot] = int'(packet[2][15:0]);
        tile_issued[slot] = 0;
        tile_cut[slot] = 0;
        tiles_started[engine]++;
        ar_tile_valid[engine] = 1;
      end

      PACKET_END_OF_FRAME: begin
        merge_active = 1;
        merge_ready_low = 0;
        merge_records = 0;
        merge_start_cycle = cycle;
      end

      PACKET_BIST_START: begin
        bist_active = 1;
        bist_start_cycle = cycle;
      end

      default: ;
    endcase
  endtask

  // Table 3 of a TABLE_ROW is reserved; its payload is taken as four words
  function automatic int payload_words(input logic [31:0] header);
    case (header[31:28])
      PACKET_TABLE_ROW:  return (header[17:16] == 2'd2) ? 2 : 4;
      PACKET_QUANT:      return 1;
      PACKET_TILE_START: return 2;
      default:           return 0;
    endcase
  endfunction

  task automatic take_link_word(input logic [31:0] word);
    if (packet_length == 0) begin
      packet_needed = 1 + payload_words(word);
      packet_first_index = link_offer_index;
    end
    packet[packet_length] = word;
    packet_length++;
    link_words_accepted++;
    if (packet_length == packet_needed) begin
      start_packet_effects();
      packet_length = 0;
    end
  endtask

  task automatic take_coef_beat(input int engine, input logic [63:0] beat);
    int position;
    position = engine * COEF_BEATS + coef_index[engine];
    if (coef_index[engine] >= coef_count[engine]) begin
      fail($sformatf("engine %0d: unexpected coefficient beat %h after all %0d expected", engine, beat,
                     coef_count[engine]));
    end
    if (beat !== coef_expected[position]) begin
      fail($sformatf("engine %0d coefficient beat %0d: got %h, expected %h", engine, coef_index[engine],
                     beat, coef_expected[position]));
    end
    coef_index[engine]++;
    if (beat[63:62] == BEAT_TILE_END) begin
      if (tile_ends[engine] >= tiles_started[engine]) begin
        fail($sformatf("engine %0d: TILE_END beat with no tile started", engine));
      end
      tile_end_cycle[engine * MAX_TILES + tile_ends[engine]] = cycle;
      last_tile_end_cycle = cycle;
      tile_ends[engine]++;
    end
  endtask

  task automatic take_count_record(input logic [127:0] record);
    int context_index;
    int kind;
    int engine;
    logic [127:0] expected;
    context_index = int'(record[105:96]);
    engine = int'(record[114:112]);

    case (record[127:124])
      RECORD_COUNT: begin
        if (!merge_active) begin
          fail($sformatf("COUNT record %h with no END_OF_FRAME accepted", record));
        end
        if (context_index != merge_records) begin
          fail($sformatf("COUNT record for context %0d, expected context %0d", context_index, merge_records));
        end
        for (kind = 0; kind < KINDS; kind++) begin
          count_total[context_index * KINDS + kind] = int'(record[16 * kind +: 16]);
        end
        merge_records++;
        if (merge_records == CONTEXTS) begin
          finish_merge();
        end
      end

      RECORD_SPILL: begin
        kind = int'(record[82:80]);
        if (context_index >= CONTEXTS || kind >= KINDS || record[11:0] != 12'd4095) begin
          fail($sformatf("malformed SPILL record %h", record));
        end
        if (merge_active && merge_records > 0) begin
          fail($sformatf("SPILL record %h after the frame's first COUNT record", record));
        end
        spill_total[context_index * KINDS + kind] += 4095;
      end

      RECORD_TILE_ERROR: begin
        if (error_index[engine] >= error_count[engine]) begin
          fail($sformatf("unexpected TILE_ERROR record %h", record));
        end
        expected = error_expected[engine * RECORDS + error_index[engine]];
        if (record[127:124] != expected[127:124] || record[114:112] != expected[114:112]
            || record[17:0] != expected[17:0]) begin
          fail($sformatf("engine %0d TILE_ERROR record %0d: got %h, expected %h", engine,
                         error_index[engine], record, expected));
        end
        error_index[engine]++;
      end

      RECORD_BIST: begin
        if (!bist_active || bist_index >= bist_count) begin
          fail($sformatf("unexpected BIST record %h", record));
        end
        expected = bist_expected[bist_index];
        if (bist_fault_applied) begin
          expected[88:0] = {1'b0, 88'(~(88'('1) << (11 * ENGINES)))};
          bist_fault_applied = 0;
        end
        if (record[127:124] != expected[127:124] || record[88:0] != expected[88:0]) begin
          fail($sformatf("BIST record %0d: got %h, expected %h", bist_index, record, expected));
        end
        bist_index++;
        bist_active = 0;
        bist_cycles = int'(cycle - bist_start_cycle);
        $display("BIST record after %0d cycles", bist_cycles);
        if (bist_cycles >= BIST_LIMIT) begin
          fail($sformatf("BIST record %0d cycles after BIST_START, limit %0d", bist_cycles, BIST_LIMIT));
        end
      end

      default: fail($sformatf("count record %h has an unknown type", record));
    endcase
  endtask

  task automatic finish_merge();
    int    cycles;
    string note;
    cycles = int'(cycle - merge_start_cycle);
    merge_active = 0;
    if (snapshots >= FRAMES) begin
      fail("too many frames for the testbench");
    end
    for (int counter = 0; counter < COUNTERS; counter++) begin
      frame_snapshot[snapshots * COUNTERS + counter] = spill_total[counter] + count_total[counter];
      spill_total[counter] = 0;
      count_total[counter] = 0;
    end
    snapshot_cut[snapshots] = 0;
    snapshots++;
    note = "";
    if (merge_ready_low) begin
      note = ", count_ready dropped";
    end
    $display("merge of frame %0d: %0d cycles after END_OF_FRAME, %0d after the last TILE_END beat%s",
             snapshots - 1, cycles, int'(cycle - last_tile_end_cycle), note);
    if (!merge_ready_low) begin
      if (cycles > MERGE_LIMIT) begin
        fail($sformatf("merge took %0d cycles with count_ready high, limit %0d", cycles, MERGE_LIMIT));
      end
      if (cycles > merge_cycles) begin
        merge_cycles = cycles;
      end
    end
  endtask

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      // Outputs are gated by the raw pin from the first low edge
      if (!outputs_closed()) begin
        fail($sformatf("valid or ready output high at cycle %0d while core_rst_n is low", cycle));
      end
      if (!reset_seen) begin
        cut_open_work();
      end
      reset_seen = 1;
      cycles_since_open = 0;
      coef_stalled = '0;
      count_stalled = 0;
    end else begin
      if (reset_seen) begin
        first_word_wait = config_valid;
      end
      reset_seen = 0;
      if (cycles_since_open < 1000000) begin
        cycles_since_open++;
      end

      // Ports stay closed while the engines clear their counts
      if (cycles_since_open <= CLOSED_CYCLES && !outputs_closed()) begin
        fail($sformatf("port open %0d cycles after reset, before the engines can have cleared",
                       cycles_since_open));
      end
      if (first_word_wait && cycles_since_open > OPEN_CYCLES) begin
        fail($sformatf("configuration word offered since reset still waits after %0d cycles", OPEN_CYCLES));
      end

      // Address channel against the tile descriptors
      if (axi_arvalid && axi_arready) begin
        take_address();
      end
      if (axi_rvalid && axi_rready && tile_ends[axi_rid] == tiles_started[axi_rid]) begin
        late_beats++;
      end

      // Configuration link
      if (config_valid && config_ready) begin
        if (first_word_wait) begin
          $display("first configuration word after reset taken %0d cycles after release",
                   cycles_since_open);
        end
        first_word_wait = 0;
        take_link_word(config_data);
      end

      // Coefficient streams
      for (int engine = 0; engine < ENGINES; engine++) begin
        if (coef_stalled[engine] && (!coef_valid[engine]
                                     || coef_data[64 * engine +: 64] != coef_previous[64 * engine +: 64])) begin
          fail($sformatf("engine %0d coefficient beat withdrawn or changed before it was taken", engine));
        end
        if (coef_valid[engine] && coef_ready[engine]) begin
          take_coef_beat(engine, coef_data[64 * engine +: 64]);
        end
      end
      coef_stalled = coef_valid & ~coef_ready;
      coef_previous = coef_data;

      // Count stream
      if (merge_active && !count_ready) begin
        merge_ready_low = 1;
      end
      if (count_stalled && (!count_valid || count_data != count_previous)) begin
        fail("count record withdrawn or changed before it was taken");
      end
      if (count_valid && count_ready) begin
        take_count_record(count_data);
      end
      count_stalled = count_valid && !count_ready;
      count_previous = count_data;
    end
  end

  // ==========================================================================
  // Ready drops
  // ==========================================================================

  int unsigned drop_random = 0;
  int unsigned coef_drop_left [ENGINES];
  int unsigned count_drop_left = 0;

  function automatic int unsigned drop_length(inout int unsigned state);
    if (random_percent(state, 25)) begin
      return random_range(state, 16, 300);
    end
    return random_range(state, 1, 4);
  endfunction

  initial begin
    foreach (coef_drop_left[e]) coef_drop_left[e] = 0;
  end

  bit          count_hold_taken = 0;
  int unsigned count_hold_left  = 0;

  // ==========================================================================
  // BIST fault
  // ==========================================================================

  // test_mode gates every macro pin, so raising it for 400 cycles early in a
  // BIST run leaves words unwritten, and every built macro must then report
  // a fail. This is the only way to make a macro fail at the ports.
  localparam int FAULT_START  = 300;
  localparam int FAULT_CYCLES = 400;

  always @(posedge core_clk) begin
    if (bist_fault != 0 && bist_active && core_rst_n && cycle - bist_start_cycle == 64'(FAULT_START)) begin
      test_mode <= 1;
      bist_fault_applied = 1;
      $display("test_mode raised at cycle %0d, %0d cycles into the BIST run", cycle, FAULT_START);
    end else if (!bist_active || !core_rst_n || cycle - bist_start_cycle >= 64'(FAULT_START + FAULT_CYCLES)) begin
      test_mode <= 0;
    end
  end

  always @(posedge core_clk) begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (coef_drop_left[engine] > 0) begin
        coef_drop_left[engine]--;
      end else if (drop_percent > 0 && random_percent(drop_random, drop_percent)) begin
        coef_drop_left[engine] = drop_length(drop_random);
      end
      coef_ready[engine] <= (coef_drop_left[engine] == 0);
    end

    // Long hold from the first tile start, so that spills queue up in the
    // engines and the merge tree while the counters keep filling
    if (!count_hold_taken && hold_count > 0 && tiles_started.sum() > 0) begin
      count_hold_taken = 1;
      count_hold_left = hold_count;
      $display("count_ready held low for %0d cycles from cycle %0d", hold_count, cycle);
    end
    if (count_hold_left > 0) begin
      count_hold_left--;
    end else if (count_drop_left > 0) begin
      count_drop_left--;
    end else if (drop_percent > 0 && random_percent(drop_random, drop_percent)) begin
      count_drop_left = drop_length(drop_random);
    end
    count_ready <= (count_hold_left == 0 && count_drop_left == 0);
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
      fail($sformatf("watchdog: step %0d (operation %0d) stuck for %0d cycles", step_number,
                     step_operation, step_limit));
    end
  end

  // ==========================================================================
  // Program thread
  // ==========================================================================

  int unsigned link_random = 0;
  bit          skip_gap    = 0;

  task automatic next_cycle();
    @(posedge core_clk);
    #10ps;
  endtask

  task automatic send_word(input logic [31:0] word, input int index);
    int accepted;
    while (!skip_gap && random_percent(link_random, gap_percent)) begin
      next_cycle();
    end
    skip_gap = 0;
    accepted = link_words_accepted;
    config_valid = 1;
    config_data = word;
    link_offer_index = index;
    while (link_words_accepted == accepted) begin
      next_cycle();
    end
    config_valid = 0;
    link_offer_index = -1;
  endtask

  task automatic wait_tiles();
    bit open;
    do begin
      open = 0;
      for (int engine = 0; engine < ENGINES; engine++) begin
        if (tile_ends[engine] != tiles_started[engine]) begin
          open = 1;
        end
      end
      if (open) begin
        next_cycle();
      end
    end while (open);
  endtask

  int dumps_checked = 0;

  task automatic dump_counts(input int frame);
    int unsigned got;
    int unsigned expected;
    while (dumps_checked >= snapshots) begin
      next_cycle();
    end
    if (snapshot_cut[dumps_checked]) begin
      $display("frame %0d merge was cut by a reset and is not compared", frame);
      dumps_checked++;
      return;
    end
    if (frame >= frame_count) begin
      fail($sformatf("DUMP asks for frame %0d, totals.hex has %0d", frame, frame_count));
    end
    for (int counter = 0; counter < COUNTERS; counter++) begin
      got = frame_snapshot[dumps_checked * COUNTERS + counter];
      expected = totals_expected[frame * COUNTERS + counter];
      if (got != expected) begin
        fail($sformatf("frame %0d context %0d kind %0d: total %0d, expected %0d", frame, counter / KINDS,
                       counter % KINDS, got, expected));
      end
    end
    $display("frame %0d totals match", frame);
    dumps_checked++;
  endtask

  // With +first_access, the segment 0 quantizers are overwritten with wrong
  // values before the reset and restored by packets offered from the first
  // cycle after it. A lost packet leaves the wrong value for the next tile.
  // The values are saved first because the wrong packets also pass through
  // the monitor's copy.
  int unsigned saved_value   [ENGINES * QUANTIZERS];
  bit          saved_written [ENGINES * QUANTIZERS];

  task automatic send_quantizers(input bit wrong);
    logic [7:0]  mask;
    int unsigned value;
    bit          done [ENGINES];
    for (int index = 0; index < 4; index++) begin
      foreach (done[e]) done[e] = !saved_written[e * QUANTIZERS + index];
      for (int engine = 0; engine < ENGINES; engine++) begin
        if (!done[engine]) begin
          value = saved_value[engine * QUANTIZERS + index];
          mask = '0;
          for (int other = engine; other < ENGINES; other++) begin
            if (!done[other] && saved_value[other * QUANTIZERS + index] == value) begin
              mask[other] = 1;
              done[other] = 1;
            end
          end
          send_word({PACKET_QUANT, mask, 15'd0, 5'(index)}, -1);
          send_word(wrong ? (~value & 32'h0000_ffff) : value, -1);
        end
      end
    end
  endtask

  task automatic reset_block(input int unsigned wait_cycles, input int unsigned low_cycles);
    longint unsigned started;
    started = cycle;
    if (first_access != 0) begin
      saved_value = quant_value;
      saved_written = quant_written;
      send_quantizers(1);
    end
    while (cycle - started < 64'(wait_cycles)) begin
      next_cycle();
    end

    core_rst_n = 0;
    repeat (low_cycles) next_cycle();
    core_rst_n = 1;
    skip_gap = 1;
    $display("reset released at cycle %0d", cycle);

    if (first_access != 0) begin
      send_quantizers(0);
    end
  endtask

  // ==========================================================================
  // Reset tied to a link word
  // ==========================================================================

  longint last_edge_ps = 0;

  always @(posedge core_clk) begin
    last_edge_ps = now_ps();
  end

  // $realtime is read as whole ns when it stands inside a longer
  // expression in this simulator, so it is taken into a variable first
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  task automatic wait_ps(input longint delay);
    #(real'(delay) / 1000.0);
  endtask

  // A positive offset drops the pin that many ps after the edge that takes
  // the word, and the link stays idle from then on. A negative one drops it
  // before the edge that would take the word, which is the first edge whose
  // config_ready, seen at the fall time, is high.
  task automatic play_link_reset(input int unsigned index);
    int              offset;
    int unsigned     hold;
    int unsigned     low;
    int              accepted;
    longint          period_ps;
    longint          fall_ps;
    longint unsigned fall_cycle;
    string           side;

    offset = cut_offset_ps[index];
    hold = cut_hold[index];
    low = cut_low[index];
    period_ps = longint'(period_ns * 1000.0);
    cut_played[index] = 1;
    if (longint'(offset) >= period_ps || -longint'(offset) > period_ps - 20) begin
      fail($sformatf("reset at link word %0d is %0d ps from its edge, outside the cycle", index, offset));
    end

    while (!skip_gap && random_percent(link_random, gap_percent)) begin
      next_cycle();
    end
    skip_gap = 0;
    accepted = link_words_accepted;
    config_valid = 1;
    config_data = packet_words[index];
    link_offer_index = int'(index);

    if (offset > 0) begin
      wait (link_words_accepted != accepted);
      if (offset > 10) begin
        wait_ps(10);
        config_valid = 0;
        link_offer_index = -1;
        wait_ps(longint'(offset) - 10);
      end else begin
        wait_ps(longint'(offset));
      end
      config_valid = 0;
      link_offer_index = -1;
    end else begin
      forever begin
        fall_ps = last_edge_ps + period_ps + longint'(offset);
        if (fall_ps <= now_ps()) begin
          fail($sformatf("link word %0d is offered too late for a reset %0d ps ahead of the edge", index,
                         -offset));
        end
        wait_ps(fall_ps - now_ps());
        if (config_ready) begin
          break;
        end
        next_cycle();
        if (link_words_accepted != accepted) begin
          fail($sformatf("link word %0d taken at cycle %0d with config_ready low %0d ps before the edge",
                         index, cycle, -offset));
        end
      end
    end

    // The word stays on the link for the hold time and is never offered again
    core_rst_n = 0;
    fall_cycle = cycle;
    wait_ps(longint'(hold) * period_ps);
    config_valid = 0;
    link_offer_index = -1;
    wait_ps((longint'(low) - longint'(hold)) * period_ps);
    core_rst_n = 1;
    side = (offset > 0) ? "after" : "before";
    $display("reset at link word %0d: pin fell at cycle %0d, %0d ps %s an edge, word held %0d cycles, low %0d",
             index, fall_cycle, (offset > 0) ? offset : -offset, side, hold, low);

    // The release lies between edges, so last_edge_ps is settled here
    if (now_ps() - last_edge_ps >= 10) begin
      next_cycle();
    end else begin
      wait_ps(last_edge_ps + 10 - now_ps());
    end
    skip_gap = 1;
  endtask

  task automatic finish_run();
    bit    waiting;
    int    best;
    real   rate;
    real   slowest;
    longint unsigned cycles;

    foreach (cut_played[index]) begin
      if (!cut_played[index]) begin
        fail($sformatf("no CONFIG step sends link word %0d, where a LINK_RESET is placed", index));
      end
    end

    do begin
      waiting = bist_index < bist_count;
      for (int engine = 0; engine < ENGINES; engine++) begin
        if (coef_index[engine] < coef_count[engine] || error_index[engine] < error_count[engine]) begin
          waiting = 1;
        end
      end
      if (waiting && cycle - step_start_cycle > 64'(END_WAIT)) begin
        fail($sformatf("END: outputs still missing after %0d cycles", END_WAIT));
      end
      if (waiting) begin
        next_cycle();
      end
    end while (waiting);
    repeat (200) next_cycle();

    slowest = -1.0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      best = -1;
      for (int tile = engine * MAX_TILES; tile < engine * MAX_TILES + tile_ends[engine]; tile++) begin
        if (!tile_cut[tile] && tile_decisions[tile] > 0
            && (best < 0 || tile_decisions[tile] > tile_decisions[best])) begin
          best = tile;
        end
      end
      if (best >= 0) begin
        cycles = tile_end_cycle[best] - tile_start_cycle[best];
        rate = real'(tile_decisions[best]) / real'(cycles);
        $display("engine %0d tile %h: %0d decisions in %0d cycles", engine, tile_tag[best],
                 tile_decisions[best], cycles);
        if (slowest < 0.0 || rate < slowest) begin
          slowest = rate;
        end
      end
    end
    if (slowest >= 0.0) begin
      $display("FIGURE decisions_per_cycle %.3f", slowest);
    end
    if (merge_cycles >= 0) begin
      $display("FIGURE merge_cycles %0d", merge_cycles);
    end
    if (bist_cycles >= 0) begin
      $display("FIGURE bist_cycles %0d", bist_cycles);
    end
    $display("%0d link words, %0d bursts, %0d SLVERR beats, %0d beats after TILE_END, %0d frames checked",
             link_words_accepted, memory.bursts_served, memory.errors_served, late_beats, dumps_checked);
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  task automatic run_program();
    logic [31:0] operation;
    logic [31:0] a;
    logic [31:0] b;
    int unsigned word;

    void'($value$plusargs("case=%s", case_name));
    case_path = {"tests/cases/top/", case_name};
    void'($value$plusargs("case_path=%s", case_path));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("drop=%d", drop_percent));
    void'($value$plusargs("gap=%d", gap_percent));
    void'($value$plusargs("latency=%d", latency_min));
    void'($value$plusargs("latency_max=%d", latency_max));
    void'($value$plusargs("ar_ready=%d", ar_ready));
    void'($value$plusargs("r_gap=%d", r_gap));
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("timeout=%d", timeout_cycles));
    void'($value$plusargs("step_limit=%d", step_limit));
    void'($value$plusargs("first_access=%d", first_access));
    void'($value$plusargs("reset_low=%d", reset_low));
    void'($value$plusargs("hold_count=%d", hold_count));
    void'($value$plusargs("bist_fault=%d", bist_fault));
    if (latency_max < latency_min) begin
      latency_max = latency_min;
    end
    drop_random = seed * 32'h85EB_CA6B + 2;
    link_random = seed * 32'hC2B2_AE35 + 3;
    memory.configure(seed, latency_min, latency_max, ar_ready, r_gap);

    load_case();
    if (failed) begin
      return;
    end

    // Power-up reset, then the program from the first cycle after it
    core_rst_n = 0;
    repeat (reset_cycles) next_cycle();
    core_rst_n = 1;
    skip_gap = 1;

    for (int step = 0; 5 * step + 4 < PROGRAM_WORDS; step++) begin
      operation = program_words[5 * step];
      a = program_words[5 * step + 1];
      b = program_words[5 * step + 2];
      step_number = step;
      step_operation = operation;
      step_start_cycle = cycle;

      case (operation)
        OP_CONFIG: begin
          if (a + b > PACKET_WORDS) begin
            fail($sformatf("program step %0d reads past the link words", step));
          end
          word = a;
          while (word < a + b) begin
            if (cut_offset_ps.exists(word)) begin
              play_link_reset(word);
              if (cut_resume[word] > a + b) begin
                fail($sformatf("program step %0d resumes at link word %0d, past its own words", step,
                               cut_resume[word]));
              end
              word = cut_resume[word];
            end else begin
              send_word(packet_words[word], int'(word));
              word++;
            end
          end
        end
        OP_TILE:     ;
        OP_WAIT:     wait_tiles();
        OP_DUMP:     dump_counts(int'(a));
        OP_RESET:    reset_block(a, (reset_low > 0) ? reset_low : b);
        OP_BUSERROR: ;
        OP_LINK_RESET: ;
        OP_END: begin
          finish_run();
          return;
        end
        default:     fail($sformatf("program step %0d has operation %0d", step, operation));
      endcase
    end
    fail("program has no END step");
  endtask

  // A design with more engines than ENGINES reads for the unbuilt engine 6
  // of the counters case, and one with fewer never ends some tiles
  initial begin
    run_program();
  end

endmodule
