// ============================================================================
// aru_tb_util.svh : check accounting, random numbers and run end
// ============================================================================

// ----------------------------------------------------------------------------
// Cycle counters
// ----------------------------------------------------------------------------
int core_cycle = 0;
bit play_on = 1'b0;
int tw_checked = 0;

always @(posedge core_clk) core_cycle <= core_cycle + 1;

// ----------------------------------------------------------------------------
// Check accounting
// ----------------------------------------------------------------------------
localparam int  FAIL_PRINT_LIMIT = 60;
localparam real WATCHDOG_NS      = 400000.0;

int unsigned check_count = 0;
int unsigned fail_count = 0;
bit          bench_done = 1'b0;

// The message is formatted only on failure, because most checks run per cycle.
`define ARU_CHECK(cond, msg) \
  begin \
    check_count++; \
    if (!(cond)) report_fail($sformatf msg); \
  end

function automatic void report_fail(input string what);
  fail_count++;
  if (fail_count <= FAIL_PRINT_LIMIT)
    $display("CHECK FAILED at %0.3f ns, core cycle %0d: %s", $realtime, core_cycle, what);
  if (fail_count == FAIL_PRINT_LIMIT)
    $display("further failures are counted only");
endfunction

// Picks one of two words without the padding that a ternary of literals adds.
function automatic string choose(input bit first, input string yes, input string no);
  if (first) return yes;
  return no;
endfunction

function automatic void note(input string what);
  $display("aru_tb: %s", what);
endfunction

task automatic bench_finish();
  if (!bench_done) begin
    bench_done = 1'b1;
    $display("aru_tb: %0d table accesses checked for their hdr_ready cycle", tw_checked);
    $display("aru_tb: test %s, %0d checks, %0d failed", test_name, check_count, fail_count);
    if (fail_count == 0 && check_count > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end
endtask

// ----------------------------------------------------------------------------
// Random numbers
// ----------------------------------------------------------------------------
// An own generator keeps every simulator on the same sequence for a seed.
logic [31:0] rng_state;

function automatic logic [31:0] rand32();
  logic [31:0] x;
  x = rng_state;
  x = x ^ (x << 13);
  x = x ^ (x >> 17);
  x = x ^ (x << 5);
  rng_state = x;
  return x;
endfunction

function automatic int rand_below(input int limit);
  return int'(rand32() % limit);
endfunction

// ----------------------------------------------------------------------------
// Waits
// ----------------------------------------------------------------------------
// Inputs change a little after the rising edge that starts a cycle.
task automatic core_step(input int cycles = 1);
  repeat (cycles) @(posedge core_clk);
  #(core_skew_ns);
endtask

task automatic fab_step(input int cycles = 1);
  repeat (cycles) @(posedge fab_clk);
  #(FAB_SKEW_NS);
endtask
