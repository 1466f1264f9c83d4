// ============================================================================
// aru_tb_tap.svh : test access port driver
// ============================================================================

// ----------------------------------------------------------------------------
// Instructions and data registers
// ----------------------------------------------------------------------------
localparam logic [3:0]  IR_IDCODE       = 4'h1;
localparam logic [3:0]  IR_MBIST_CTRL   = 4'h8;
localparam logic [3:0]  IR_MBIST_STATUS = 4'h9;
localparam logic [3:0]  IR_BYPASS       = 4'hF;
localparam logic [3:0]  IR_CAPTURE      = 4'b0001;
localparam logic [31:0] IDCODE_VALUE    = 32'h1A4B_1001;

localparam int STATUS_BUSY    = 0;
localparam int STATUS_DONE    = 1;
localparam int STATUS_PASS    = 2;
localparam int STATUS_ABORTED = 3;

logic [3:0] tb_tap_ir = IR_IDCODE;

// ----------------------------------------------------------------------------
// TCK cycles
// ----------------------------------------------------------------------------
// TMS and TDI change after the falling edge, and TDO is taken at the rising
// edge, half a cycle after the design moved it.
task automatic tap_cycle(input logic tms, input logic tdi, output logic tdo);
  @(negedge tap_tck);
  #(TCK_SKEW_NS);
  tap_tms = tms;
  tap_tdi = tdi;
  @(posedge tap_tck);
  tdo = tap_tdo;
endtask

task automatic tap_moves(input logic [7:0] tms_bits, input int count);
  logic unused;
  for (int i = 0; i < count; i++) tap_cycle(tms_bits[i], 1'b0, unused);
endtask

// Shifts count bits, LSB first, and leaves the shift state on the last one.
task automatic tap_shift(input int count, input logic [31:0] data_in, output logic [31:0] data_out);
  logic bit_out;
  data_out = '0;
  for (int i = 0; i < count; i++) begin
    tap_cycle(i == count - 1, data_in[i], bit_out);
    data_out[i] = bit_out;
  end
endtask

// ----------------------------------------------------------------------------
// Scans, run by one process
// ----------------------------------------------------------------------------
// Every scan starts and ends in Run-Test/Idle.
localparam int TAP_NONE  = 0;
localparam int TAP_IR    = 1;
localparam int TAP_DR    = 2;
localparam int TAP_TRST  = 3;
localparam int TAP_MOVES = 4;

int          tap_op = TAP_NONE;
int          tap_count;
logic [31:0] tap_in;
logic [31:0] tap_out;

initial begin
  wait (clocks_ready);
  forever begin
    wait (tap_op != TAP_NONE);
    case (tap_op)
      TAP_IR: begin
        tap_moves(8'b0011, 4);
        tap_shift(4, tap_in, tap_out);
        tap_moves(8'b01, 2);
        `ARU_CHECK(tap_out[3:0] === IR_CAPTURE,
                   ("instruction register captured %b, expected %b", tap_out[3:0], IR_CAPTURE))
        tb_tap_ir = tap_in[3:0];
      end
      TAP_DR: begin
        tap_moves(8'b001, 3);
        tap_shift(tap_count, tap_in, tap_out);
        tap_moves(8'b01, 2);
      end
      TAP_TRST: begin
        // TMS is low at the release, so the first cycle after it already
        // moves to Run-Test/Idle.
        @(negedge tap_tck);
        #(TCK_SKEW_NS);
        tap_trst_n = 1'b0;
        tap_tms = 1'b1;
        repeat (tap_count) @(posedge tap_tck);
        @(negedge tap_tck);
        #(TCK_SKEW_NS);
        tap_trst_n = 1'b1;
        tap_tms = 1'b0;
        tb_tap_ir = IR_IDCODE;
      end
      default: begin
        tap_moves(tap_in[7:0], tap_count);
      end
    endcase
    tap_op = TAP_NONE;
  end
end

task automatic tap_call(input int op, input int count, input logic [31:0] data_in);
  tap_count = count;
  tap_in = data_in;
  tap_op = op;
  wait (tap_op == TAP_NONE);
endtask

task automatic tap_ir(input logic [3:0] code);
  tap_call(TAP_IR, 4, {28'h0, code});
endtask

task automatic tap_dr(input int count, input logic [31:0] data_in, output logic [31:0] data_out);
  tap_call(TAP_DR, count, data_in);
  data_out = tap_out;
endtask

task automatic tap_select(input logic [3:0] code);
  if (tb_tap_ir != code) tap_ir(code);
endtask

task automatic tap_walk(input logic [7:0] tms_bits, input int count);
  tap_call(TAP_MOVES, count, {24'h0, tms_bits});
endtask

task automatic tap_trst_pulse(input int cycles = 2);
  tap_call(TAP_TRST, cycles, 32'h0);
endtask

// ----------------------------------------------------------------------------
// MBIST over the TAP
// ----------------------------------------------------------------------------
task automatic tap_status(output logic [19:0] status);
  logic [31:0] data;
  tap_select(IR_MBIST_STATUS);
  tap_dr(20, 32'h0, data);
  status = data[19:0];
  `ARU_CHECK(!$isunknown(status), ("MBIST_STATUS unknown: %b", status))
endtask

task automatic tap_request(input logic value, output logic previous);
  logic [31:0] data;
  tap_select(IR_MBIST_CTRL);
  tap_dr(1, {31'h0, value}, data);
  previous = data[0];
endtask

task automatic tap_idcode_check(input string when);
  logic [31:0] data;
  tap_select(IR_IDCODE);
  tap_dr(32, rand32(), data);
  `ARU_CHECK(data === IDCODE_VALUE, ("IDCODE %s: %h, expected %h", when, data, IDCODE_VALUE))
endtask
