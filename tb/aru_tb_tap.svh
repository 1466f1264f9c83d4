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
// Controller states and TDO monitor
// ----------------------------------------------------------------------------
localparam int TS_UNKNOWN  = -1;
localparam int TS_RESET    = 0;
localparam int TS_IDLE     = 1;
localparam int TS_SEL_DR   = 2;
localparam int TS_CAP_DR   = 3;
localparam int TS_SHIFT_DR = 4;
localparam int TS_EXIT1_DR = 5;
localparam int TS_PAUSE_DR = 6;
localparam int TS_EXIT2_DR = 7;
localparam int TS_UPD_DR   = 8;
localparam int TS_SEL_IR   = 9;
localparam int TS_CAP_IR   = 10;
localparam int TS_SHIFT_IR = 11;
localparam int TS_EXIT1_IR = 12;
localparam int TS_PAUSE_IR = 13;
localparam int TS_EXIT2_IR = 14;
localparam int TS_UPD_IR   = 15;

int tap_state = TS_UNKNOWN;
int tap_state_visits [0:15];

function automatic int tap_next(input int state, input logic tms);
  case (state)
    TS_RESET:    return tms ? TS_RESET : TS_IDLE;
    TS_IDLE:     return tms ? TS_SEL_DR : TS_IDLE;
    TS_SEL_DR:   return tms ? TS_SEL_IR : TS_CAP_DR;
    TS_CAP_DR:   return tms ? TS_EXIT1_DR : TS_SHIFT_DR;
    TS_SHIFT_DR: return tms ? TS_EXIT1_DR : TS_SHIFT_DR;
    TS_EXIT1_DR: return tms ? TS_UPD_DR : TS_PAUSE_DR;
    TS_PAUSE_DR: return tms ? TS_EXIT2_DR : TS_PAUSE_DR;
    TS_EXIT2_DR: return tms ? TS_UPD_DR : TS_SHIFT_DR;
    TS_UPD_DR:   return tms ? TS_SEL_DR : TS_IDLE;
    TS_SEL_IR:   return tms ? TS_RESET : TS_CAP_IR;
    TS_CAP_IR:   return tms ? TS_EXIT1_IR : TS_SHIFT_IR;
    TS_SHIFT_IR: return tms ? TS_EXIT1_IR : TS_SHIFT_IR;
    TS_EXIT1_IR: return tms ? TS_UPD_IR : TS_PAUSE_IR;
    TS_PAUSE_IR: return tms ? TS_EXIT2_IR : TS_PAUSE_IR;
    TS_EXIT2_IR: return tms ? TS_UPD_IR : TS_SHIFT_IR;
    default:     return tms ? TS_SEL_DR : TS_IDLE;
  endcase
endfunction

function automatic string tap_state_name(input int state);
  case (state)
    TS_RESET:    return "Test-Logic-Reset";
    TS_IDLE:     return "Run-Test/Idle";
    TS_SEL_DR:   return "Select-DR-Scan";
    TS_CAP_DR:   return "Capture-DR";
    TS_SHIFT_DR: return "Shift-DR";
    TS_EXIT1_DR: return "Exit1-DR";
    TS_PAUSE_DR: return "Pause-DR";
    TS_EXIT2_DR: return "Exit2-DR";
    TS_UPD_DR:   return "Update-DR";
    TS_SEL_IR:   return "Select-IR-Scan";
    TS_CAP_IR:   return "Capture-IR";
    TS_SHIFT_IR: return "Shift-IR";
    TS_EXIT1_IR: return "Exit1-IR";
    TS_PAUSE_IR: return "Pause-IR";
    TS_EXIT2_IR: return "Exit2-IR";
    TS_UPD_IR:   return "Update-IR";
    default:     return "unknown";
  endcase
endfunction

initial begin
  for (int s = 0; s < 16; s++) tap_state_visits[s] = 0;
end

// TDO moved at the falling edge inside the state that this rising edge
// leaves, so it is judged against that state before the state advances.
task automatic tap_monitor();
  if (tap_state != TS_UNKNOWN) begin
    tap_state_visits[tap_state]++;
    `ARU_CHECK(!$isunknown(tap_tdo), ("tap_tdo unknown in TAP state %0d", tap_state))
    if (tap_state != TS_SHIFT_DR && tap_state != TS_SHIFT_IR)
      `ARU_CHECK(tap_tdo === 1'b0, ("tap_tdo %b in TAP state %0d, outside Shift-IR and Shift-DR", tap_tdo, tap_state))
  end
  if (tap_trst_n !== 1'b1) tap_state = TS_RESET;
  else if (tap_state != TS_UNKNOWN) tap_state = tap_next(tap_state, tap_tms);
endtask

always @(posedge tap_tck) begin
  if (clocks_ready && !bench_done) tap_monitor();
end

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

task automatic tap_sequence(input logic [63:0] tms_bits, input logic [63:0] tdi_bits, input int count,
                            output logic [63:0] tdo_bits);
  logic bit_out;
  tdo_bits = '0;
  for (int i = 0; i < count; i++) begin
    tap_cycle(tms_bits[i], tdi_bits[i], bit_out);
    tdo_bits[i] = bit_out;
  end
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
localparam int TAP_BITS  = 5;

int          tap_op = TAP_NONE;
int          tap_count;
logic [31:0] tap_in;
logic [31:0] tap_out;
logic [63:0] tap_tms_bits;
logic [63:0] tap_tdi_bits;
logic [63:0] tap_tdo_bits;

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
      TAP_BITS: begin
        tap_sequence(tap_tms_bits, tap_tdi_bits, tap_count, tap_tdo_bits);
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

// ----------------------------------------------------------------------------
// Tour of every controller state
// ----------------------------------------------------------------------------
task automatic tap_bits(input logic [63:0] tms_bits, input logic [63:0] tdi_bits, input int count,
                        output logic [63:0] tdo_bits);
  tap_tms_bits = tms_bits;
  tap_tdi_bits = tdi_bits;
  tap_call(TAP_BITS, count, 32'h0);
  tdo_bits = tap_tdo_bits;
endtask

// The pause and exit states are passed with a 1 in the low bit of the
// register behind TDO, so a state that wrongly drives TDO shows it.
task automatic tap_tour();
  logic [63:0] tdo_bits;
  logic [31:0] data;

  // IDCODE captured, then the pause states of both paths and Test-Logic-Reset
  tap_select(IR_IDCODE);
  tap_bits(64'h7_CB65, 64'h0, 20, tdo_bits);
  tb_tap_ir = IR_IDCODE;
  `ARU_CHECK(tdo_bits[19:0] === 20'h0, ("TAP tour without a shift state: tap_tdo showed %h", tdo_bits[19:0]))
  tap_dr(32, 32'h0, data);
  `ARU_CHECK(data === IDCODE_VALUE, ("IDCODE after an IR pass without shift: %h", data))

  // BYPASS loaded with a 1 across Pause-DR and a second shift
  tap_ir(IR_BYPASS);
  tap_bits(64'h691, 64'h218, 13, tdo_bits);
  `ARU_CHECK(tdo_bits[12:0] === 13'h210,
             ("BYPASS across Pause-DR: tap_tdo sequence %h, expected %h", tdo_bits[12:0], 13'h210))

  // MBIST_STATUS loaded by an IR shift split by Pause-IR
  tap_bits(64'hD43, 64'h410, 13, tdo_bits);
  tb_tap_ir = IR_MBIST_STATUS;
  `ARU_CHECK(tdo_bits[12:0] === 13'h010,
             ("IR shift across Pause-IR: tap_tdo sequence %h, expected the capture 0001", tdo_bits[12:0]))
  tap_dr(20, 32'h0, data);
  `ARU_CHECK(data[19:4] === 16'h0 && data[0] === 1'b0,
             ("MBIST_STATUS selected across Pause-IR: %h", data[19:0]))

  for (int s = 0; s < 16; s++)
    `ARU_CHECK(tap_state_visits[s] > 0, ("TAP state %0d never visited", s))
endtask
