// ============================================================================
// bench_pkg.sv : shared helpers of the testbenches
// ============================================================================

`timescale 1ns/1ps

package bench_pkg;

  bit failed = 0;

  // ==========================================================================
  // Verdict
  // ==========================================================================

  function automatic void fail(input string message);
    if (!failed) begin
      $display("BENCH FAIL %s", message);
    end
    failed = 1;
    $finish;
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // xorshift32, so every run repeats exactly from its +seed whatever the
  // simulator does with $urandom
  function automatic int unsigned next_random(inout int unsigned state);
    if (state == 0) begin
      state = 32'h1234_5678;
    end
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int unsigned random_range(inout int unsigned state, input int unsigned low,
                                               input int unsigned high);
    int unsigned value;
    value = next_random(state);
    if (high <= low) begin
      return low;
    end
    return low + (value % (high - low + 1));
  endfunction

  function automatic bit random_percent(inout int unsigned state, input int unsigned percent);
    int unsigned value;
    value = next_random(state);
    return (value % 100) < percent;
  endfunction

  // ==========================================================================
  // Case files
  // ==========================================================================

  function automatic bit file_exists(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      return 0;
    end
    $fclose(descriptor);
    return 1;
  endfunction

  // $readmemh only warns about a missing file, which would leave the
  // expected lists empty and let a run pass without checking anything
  function automatic void require_file(input string path);
    if (!file_exists(path)) begin
      fail($sformatf("case file %s cannot be read", path));
    end
  endfunction

endpackage
