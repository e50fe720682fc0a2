// ============================================================================
// axi_read_slave.sv : AXI4 read slave model with protocol checks
// ============================================================================

`timescale 1ns/1ps

module axi_read_slave #(
  parameter int ID_BITS      = 3,
  parameter int MEMORY_WORDS = 1 << 18
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [ID_BITS-1:0] arid,
  input  logic [39:0]        araddr,
  input  logic [7:0]         arlen,
  input  logic [2:0]         arsize,
  input  logic [1:0]         arburst,
  input  logic               arvalid,
  output logic               arready,
  output logic [ID_BITS-1:0] rid,
  output logic [255:0]       rdata,
  output logic [1:0]         rresp,
  output logic               rlast,
  output logic               rvalid,
  input  logic               rready
);

  import bench_pkg::*;

  localparam int IDS       = 1 << ID_BITS;
  localparam int PER_ID    = 2;
  localparam logic [1:0] OKAY   = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  initial begin
    arready = 0;
    rvalid = 0;
    rid = '0;
    rdata = '0;
    rresp = OKAY;
    rlast = 0;
  end

  // ==========================================================================
  // Settings and memory
  // ==========================================================================

  int unsigned random_state  = 1;
  int unsigned latency_min   = 2;
  int unsigned latency_max   = 40;
  int unsigned ready_percent = 70;
  int unsigned gap_percent   = 0;
  int unsigned bursts_served = 0;
  int unsigned errors_served = 0;

  logic [255:0] memory [MEMORY_WORDS];
  bit           error_armed [longint unsigned];

  task automatic configure(input int unsigned seed, input int unsigned low, input int unsigned high,
                           input int unsigned ready, input int unsigned gap);
    random_state = seed * 32'h2545_F491 + 7;
    latency_min = low;
    latency_max = high;
    ready_percent = ready;
    gap_percent = gap;
  endtask

  task automatic load(input string path);
    foreach (memory[i]) memory[i] = '0;
    require_file(path);
    $readmemh(path, memory);
  endtask

  task automatic arm_error(input longint unsigned address);
    error_armed[address & ~64'h1f] = 1;
  endtask

  // ==========================================================================
  // Address channel
  // ==========================================================================

  longint unsigned cycle = 0;

  longint unsigned burst_address [IDS][PER_ID];
  longint unsigned burst_due     [IDS][PER_ID];
  int              burst_count   [IDS];
  int              burst_beat    [IDS];

  bit                 ar_waiting = 0;
  logic [ID_BITS-1:0] ar_last_id;
  logic [39:0]        ar_last_address;
  logic [7:0]         ar_last_length;
  logic [2:0]         ar_last_size;
  logic [1:0]         ar_last_burst;

  bit r_busy = 0;
  int r_id   = 0;

  task automatic reset_state();
    foreach (burst_count[id]) begin
      burst_count[id] = 0;
      burst_beat[id] = 0;
    end
    ar_waiting = 0;
    r_busy = 0;
  endtask

  task automatic accept_address();
    int id;
    id = int'(arid);
    if (arlen != 8'd1 || arsize != 3'd5 || arburst != 2'd1) begin
      fail($sformatf("AXI read burst ARLEN %0d ARSIZE %0d ARBURST %0d, must be 1, 5 and 1", arlen,
                     arsize, arburst));
    end
    if (araddr[5:0] != 6'd0) begin
      fail($sformatf("AXI read address %h is not 64-byte aligned", araddr));
    end
    if (burst_count[id] >= PER_ID) begin
      fail($sformatf("third AXI read outstanding for ID %0d", id));
    end
    burst_address[id][burst_count[id]] = longint'(araddr);
    burst_due[id][burst_count[id]] = cycle + 64'(random_range(random_state, latency_min, latency_max));
    burst_count[id]++;
  endtask

  // Each beat goes to a random ID whose next burst is due, so the bursts
  // of different IDs interleave beat by beat
  task automatic pick_beat();
    int              candidates [IDS];
    int              candidate_count;
    longint unsigned address;
    longint unsigned index;

    candidate_count = 0;
    for (int id = 0; id < IDS; id++) begin
      if (burst_count[id] > 0 && burst_due[id][0] <= cycle) begin
        candidates[candidate_count] = id;
        candidate_count++;
      end
    end
    if (candidate_count == 0 || random_percent(random_state, gap_percent)) begin
      rvalid <= 0;
      return;
    end

    r_id = candidates[random_range(random_state, 0, candidate_count - 1)];
    r_busy = 1;
    address = burst_address[r_id][0] + 64'(32 * burst_beat[r_id]);
    index = address >> 5;
    if (index >= 64'(MEMORY_WORDS)) begin
      fail($sformatf("AXI read at %h is outside the memory model", address));
    end
    rvalid <= 1;
    rid <= ID_BITS'(r_id);
    rlast <= (burst_beat[r_id] == 1);
    if (error_armed.exists(address) && error_armed[address]) begin
      error_armed[address] = 0;
      errors_served++;
      rresp <= SLVERR;
      rdata <= '0;
      $display("SLVERR on the beat at %h, ID %0d, cycle %0d, %0d bursts outstanding for the ID", address,
               r_id, cycle, burst_count[r_id]);
    end else begin
      rresp <= OKAY;
      rdata <= memory[index[$clog2(MEMORY_WORDS)-1:0]];
    end
  endtask

  always @(posedge clk) begin
    int outstanding;
    cycle <= cycle + 1;

    if (!rst_n) begin
      outstanding = 0;
      foreach (burst_count[id]) outstanding += burst_count[id];
      if (outstanding > 0) begin
        $display("reset abandons %0d outstanding bursts at cycle %0d", outstanding, cycle);
      end
      reset_state();
      arready <= 0;
      rvalid <= 0;
    end else begin
      // AR must hold until accepted
      if (ar_waiting) begin
        if (!arvalid) begin
          fail("ARVALID fell before ARREADY");
        end else if (arid != ar_last_id || araddr != ar_last_address || arlen != ar_last_length
                     || arsize != ar_last_size || arburst != ar_last_burst) begin
          fail($sformatf("AR channel changed from %h to %h while waiting for ARREADY", ar_last_address,
                         araddr));
        end
      end
      if (arvalid && arready) begin
        accept_address();
      end
      ar_waiting = arvalid && !arready;
      ar_last_id = arid;
      ar_last_address = araddr;
      ar_last_length = arlen;
      ar_last_size = arsize;
      ar_last_burst = arburst;

      // Read data
      if (rvalid && rready) begin
        burst_beat[r_id]++;
        if (burst_beat[r_id] == 2) begin
          burst_beat[r_id] = 0;
          burst_address[r_id][0] = burst_address[r_id][1];
          burst_due[r_id][0] = burst_due[r_id][1];
          burst_count[r_id]--;
          bursts_served++;
        end
        r_busy = 0;
      end
      if (!r_busy) begin
        pick_beat();
      end

      arready <= random_percent(random_state, ready_percent);
    end
  end

endmodule
