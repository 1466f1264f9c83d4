// ============================================================================
// aru_tap.sv : IEEE 1149.1 test access port with MBIST registers
// ============================================================================

module aru_tap
  import aru_pkg::*;
(
  input  logic             tap_tck,
  input  logic             tap_trst_n,
  input  logic             tap_tms,
  input  logic             tap_tdi,
  output logic             tap_tdo,
  input  logic             scan_en,

  // Test-Logic-Reset and the MBIST request to the core, status from it
  output logic             tap_reset,
  output logic             mbist_request,
  input  logic             mbist_busy,
  input  logic             mbist_done,
  input  logic             mbist_pass,
  input  logic             mbist_blocked,
  input  logic [LANES-1:0] mbist_fail_mask
);

  // --------------------------------------------------------------------------
  // Instructions
  // --------------------------------------------------------------------------
  localparam logic [3:0] IR_IDCODE       = 4'h1;
  localparam logic [3:0] IR_MBIST_CTRL   = 4'h8;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h9;
  localparam logic [3:0] IR_CAPTURE      = 4'b0001;
  localparam int         STATUS_W        = 4 + LANES;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } state_t;

  // The controller is in Test-Logic-Reset while reset_q is 1, whatever
  // state_q holds, and state_q gives the other fifteen states. reset_q is a
  // flop of its own, so the core sees the test reset through a synchronizer
  // and takes no request from a TAP that has not been reset since the core's
  // own reset (specification, 8.3).
  logic   reset_q;
  state_t state_q;
  state_t state;
  state_t state_next;

  assign state = reset_q ? TEST_LOGIC_RESET : state_q;

  // --------------------------------------------------------------------------
  // Controller
  // --------------------------------------------------------------------------
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tap_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tap_tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tap_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tap_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tap_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tap_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tap_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tap_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tap_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tap_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tap_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tap_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tap_tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tap_tck) begin
    if (!tap_trst_n) begin
      reset_q <= 1'b1;
      state_q <= TEST_LOGIC_RESET;
    end else begin
      reset_q <= state_next == TEST_LOGIC_RESET;
      state_q <= state_next;
    end
  end

  assign tap_reset = reset_q;

  // --------------------------------------------------------------------------
  // Instruction register
  // --------------------------------------------------------------------------
  logic [3:0] ir_shift;
  logic [3:0] instruction;

  always_ff @(posedge tap_tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tap_tdi, ir_shift[3:1]};
    end
  end

  always_ff @(posedge tap_tck) begin
    if (!tap_trst_n | (state == TEST_LOGIC_RESET)) begin
      instruction <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // --------------------------------------------------------------------------
  // Status from the core
  // --------------------------------------------------------------------------
  // Done passes one stage more than pass and the fail mask, to let them
  // settle on this side before done reads 1.
  logic             busy;
  logic             done_first;
  logic             done;
  logic             pass;
  logic             blocked;
  logic [LANES-1:0] fail_mask;

  aru_sync u_busy_sync (
    .clk   (tap_tck),
    .rst_n (tap_trst_n),
    .d     (mbist_busy),
    .q     (busy)
  );

  aru_sync u_done_sync (
    .clk   (tap_tck),
    .rst_n (tap_trst_n),
    .d     (mbist_done),
    .q     (done_first)
  );

  always_ff @(posedge tap_tck) begin
    if (!tap_trst_n) begin
      done <= 1'b0;
    end else begin
      done <= done_first;
    end
  end

  aru_sync u_pass_sync (
    .clk   (tap_tck),
    .rst_n (tap_trst_n),
    .d     (mbist_pass),
    .q     (pass)
  );

  aru_sync u_blocked_sync (
    .clk   (tap_tck),
    .rst_n (tap_trst_n),
    .d     (mbist_blocked),
    .q     (blocked)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_fail_sync
    aru_sync u_fail_sync (
      .clk   (tap_tck),
      .rst_n (tap_trst_n),
      .d     (mbist_fail_mask[lane]),
      .q     (fail_mask[lane])
    );
  end

  // --------------------------------------------------------------------------
  // MBIST request
  // --------------------------------------------------------------------------
  logic [31:0] dr_shift;
  logic        request_q;

  // The request is cleared on the edge that enters Test-Logic-Reset, so the
  // core sees it low for as long as it sees the reset. It takes the shifted
  // bit only when Update-DR is left for Run-Test/Idle: a test reset through
  // TMS passes Update-DR with TMS high and must not set it.
  always_ff @(posedge tap_tck) begin
    if (!tap_trst_n | (state == TEST_LOGIC_RESET) | (state_next == TEST_LOGIC_RESET)) begin
      request_q <= 1'b0;
    end else if ((state == UPDATE_DR) & ~tap_tms & (instruction == IR_MBIST_CTRL)) begin
      request_q <= dr_shift[0];
    end
  end

  assign mbist_request = request_q;

  // --------------------------------------------------------------------------
  // Data registers
  // --------------------------------------------------------------------------
  // One shift register serves every instruction, and its length follows the
  // instruction. Bypass and unknown codes use bit 0 alone.
  logic                dr_clk;
  logic [STATUS_W-1:0] status;

  assign status = {fail_mask, blocked & request_q, pass, done, busy};

  aru_clock_gate u_dr_gate (
    .clk         (tap_tck),
    .enable      ((state == CAPTURE_DR) | (state == SHIFT_DR)),
    .test_enable (scan_en),
    .gated_clk   (dr_clk)
  );

  always_ff @(posedge dr_clk) begin
    if (state == CAPTURE_DR) begin
      case (instruction)
        IR_IDCODE:       dr_shift <= JTAG_IDCODE;
        IR_MBIST_CTRL:   dr_shift <= {31'b0, request_q};
        IR_MBIST_STATUS: dr_shift <= {{(32 - STATUS_W){1'b0}}, status};
        default:         dr_shift <= 32'b0;
      endcase
    end else begin
      case (instruction)
        IR_IDCODE:       dr_shift <= {tap_tdi, dr_shift[31:1]};
        IR_MBIST_STATUS: dr_shift <= {{(32 - STATUS_W){1'b0}}, tap_tdi, dr_shift[STATUS_W-1:1]};
        default:         dr_shift <= {31'b0, tap_tdi};
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Test data out
  // --------------------------------------------------------------------------
  logic tdo_q;

  always_ff @(negedge tap_tck) begin
    if (state == SHIFT_IR) begin
      tdo_q <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo_q <= dr_shift[0];
    end else begin
      tdo_q <= 1'b0;
    end
  end

  assign tap_tdo = tdo_q;

endmodule
