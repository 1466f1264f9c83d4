// ============================================================================
// aru_mbist.sv : March C- test of the 16 table SRAMs
// ============================================================================

module aru_mbist
  import aru_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     core_rst_n,
  input  logic                     scan_en,

  // Test-Logic-Reset and the request from the TAP, status back to it
  input  logic                     tap_reset,
  input  logic                     mbist_request,
  output logic                     status_busy,
  output logic                     status_done,
  output logic                     status_pass,
  output logic                     status_blocked,
  output logic [LANES-1:0]         status_fail_mask,

  // arbitration with table accesses
  output logic                     want,
  input  logic                     grant,
  output logic                     busy,

  // SRAM port
  output logic                     mbist_active,
  output logic                     mbist_ce,
  output logic                     mbist_we,
  output logic [GROUP_W-1:0]       mbist_addr,
  output logic [ENTRY_W-1:0]       mbist_wdata,
  input  logic [LANES*ENTRY_W-1:0] ram_rdata
);

  // March elements in order: up w0, up (r0, w1), up (r1, w0),
  // down (r0, w1), down (r1, w0), up r0
  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [GROUP_W-1:0] TOP_ADDRESS = '1;

  typedef enum logic [2:0] {
    IDLE,
    LEAD,
    START,
    RUN,
    DRAIN,
    RESULT,
    DONE
  } state_t;

  state_t state;

  // --------------------------------------------------------------------------
  // Request synchronizer and arming
  // --------------------------------------------------------------------------
  // A request counts only once the core has seen the TAP in Test-Logic-Reset
  // with the request low since the core's last reset. A request flop or a
  // controller state that came up at random while tap_tck was stopped, a
  // test reset through TMS that passes Update-DR, and a run aborted by a core
  // reset therefore never start a run by themselves.
  logic request;
  logic in_reset;
  logic armed;

  aru_sync #(.RESET_VALUE(1'b1)) u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (mbist_request),
    .q     (request)
  );

  aru_sync u_tap_reset_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (tap_reset),
    .q     (in_reset)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      armed <= 1'b0;
    end else if (in_reset & ~request) begin
      armed <= 1'b1;
    end
  end

  assign want = (state == IDLE) & armed & request;

  // --------------------------------------------------------------------------
  // Address and element sequence
  // --------------------------------------------------------------------------
  logic [2:0]         element;
  logic               phase;
  logic [GROUP_W-1:0] address;
  logic               ce_q;
  logic               we_q;
  logic               data_q;

  logic [2:0]         element_next;
  logic               phase_next;
  logic [GROUP_W-1:0] address_next;
  logic               last_op;
  logic               two_ops;
  logic               descending;
  logic               next_descending;
  logic               we_next;
  logic               data_next;

  assign two_ops = (element != 3'd0) & (element != LAST_ELEMENT);
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign next_descending = (element_next == 3'd3) | (element_next == 3'd4);

  always_comb begin
    element_next = element;
    phase_next   = 1'b0;
    address_next = address;
    last_op      = 1'b0;
    if (state == START) begin
      element_next = 3'd0;
      address_next = '0;
    end else if (two_ops & ~phase) begin
      phase_next = 1'b1;
    end else if (address == (descending ? {GROUP_W{1'b0}} : TOP_ADDRESS)) begin
      last_op      = element == LAST_ELEMENT;
      element_next = element + 3'd1;
      address_next = next_descending ? TOP_ADDRESS : {GROUP_W{1'b0}};
    end else if (descending) begin
      address_next = address - GROUP_W'(1);
    end else begin
      address_next = address + GROUP_W'(1);
    end
  end

  // Reads carry their expected value on the data bit
  always_comb begin
    we_next   = (element_next == 3'd0) | phase_next;
    data_next = 1'b0;
    if ((element_next == 3'd1) | (element_next == 3'd3)) begin
      data_next = phase_next;
    end else if ((element_next == 3'd2) | (element_next == 3'd4)) begin
      data_next = ~phase_next;
    end
  end

  logic sequence_clk;
  logic stepping;

  assign stepping = (state == START) | (state == RUN);

  aru_clock_gate u_sequence_gate (
    .clk         (core_clk),
    .enable      (stepping | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (sequence_clk)
  );

  always_ff @(posedge sequence_clk) begin
    if (!core_rst_n) begin
      element <= 3'd0;
      phase   <= 1'b0;
      address <= '0;
      ce_q    <= 1'b0;
      we_q    <= 1'b0;
      data_q  <= 1'b0;
    end else begin
      element <= element_next;
      phase   <= phase_next;
      address <= address_next;
      ce_q    <= ~last_op;
      we_q    <= we_next;
      data_q  <= data_next;
    end
  end

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------
  // Lookups of headers accepted before the grant still use the SRAMs in
  // START. The first operation follows in the next cycle.
  logic busy_q;
  logic active_q;
  logic done_q;
  logic pass_q;
  logic blocked_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state    <= IDLE;
      busy_q   <= 1'b0;
      active_q <= 1'b0;
      done_q   <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (grant) begin
            state  <= LEAD;
            busy_q <= 1'b1;
          end
        end

        LEAD: begin
          state <= START;
        end

        START: begin
          state    <= RUN;
          active_q <= 1'b1;
        end

        RUN: begin
          if (last_op) begin
            state <= DRAIN;
          end
        end

        DRAIN: begin
          state <= RESULT;
        end

        RESULT: begin
          busy_q   <= 1'b0;
          active_q <= 1'b0;
          if (request) begin
            state <= DONE;
          end else begin
            state <= IDLE;
          end
        end

        DONE: begin
          if (!request) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      done_q <= state == DONE;
    end
  end

  // --------------------------------------------------------------------------
  // Compare
  // --------------------------------------------------------------------------
  // Each word is all zeros or all ones. A compare reduces to one AND and one
  // OR per copy, one cycle after the read.
  logic             check;
  logic             expect_ones;
  logic [LANES-1:0] mismatch;
  logic [LANES-1:0] fail_mask;
  logic             fail_clk;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      check       <= 1'b0;
      expect_ones <= 1'b0;
    end else begin
      check       <= ce_q & ~we_q;
      expect_ones <= data_q;
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (expect_ones) begin
        mismatch[lane] = ~&ram_rdata[lane*ENTRY_W +: ENTRY_W];
      end else begin
        mismatch[lane] = |ram_rdata[lane*ENTRY_W +: ENTRY_W];
      end
    end
  end

  aru_clock_gate u_fail_gate (
    .clk         (core_clk),
    .enable      (check | grant | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (fail_clk)
  );

  always_ff @(posedge fail_clk) begin
    if (!core_rst_n | grant) begin
      fail_mask <= '0;
    end else begin
      fail_mask <= fail_mask | mismatch;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pass_q    <= 1'b0;
      blocked_q <= 1'b1;
    end else begin
      if (state == RESULT) begin
        pass_q <= ~|fail_mask;
      end
      blocked_q <= request & ~armed;
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  assign busy             = busy_q;
  assign status_busy      = busy_q;
  assign status_done      = done_q;
  assign status_pass      = pass_q;
  assign status_blocked   = blocked_q;
  assign status_fail_mask = fail_mask;

  assign mbist_active = active_q;
  assign mbist_ce     = ce_q;
  assign mbist_we     = we_q;
  assign mbist_addr   = address;
  assign mbist_wdata  = {ENTRY_W{data_q}};

endmodule
