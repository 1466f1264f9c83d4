// ============================================================================
// aru_counters.sv : per-lane decision counters and their snapshot
// ============================================================================

module aru_counters
  import aru_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   scan_en,

  // decisions at the port registers
  input  logic [LANES-1:0]       dec_valid,
  input  logic [LANES*DEC_W-1:0] dec_data,

  // snapshot and read
  input  logic                   snapshot,
  input  logic [LANES-1:0]       counter_lane,
  input  logic [2:0]             counter_kind,
  output logic [31:0]            counter_value
);

  // Counter k is kind k / LANES (decisions, non-minimal, no-route) of lane
  // k % LANES, which is also its place in the register map.
  localparam int KINDS    = 3;
  localparam int COUNTERS = KINDS * LANES;

  // --------------------------------------------------------------------------
  // Count enables
  // --------------------------------------------------------------------------
  // The decision registers sit at the west edge. Their enables are
  // registered here before they reach the adders.
  logic [COUNTERS-1:0] increment;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      increment <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        increment[lane]           <= dec_valid[lane];
        increment[LANES + lane]   <= dec_valid[lane] & dec_data[lane*DEC_W + DEC_CLASS_BIT];
        increment[2*LANES + lane] <= dec_valid[lane] & dec_data[lane*DEC_W + DEC_NOROUTE_BIT];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Counters and snapshot
  // --------------------------------------------------------------------------
  logic [COUNTERS-1:0][31:0] count;
  logic [COUNTERS-1:0][31:0] held;

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic        count_clk;
    logic [31:0] value;

    aru_clock_gate u_count_gate (
      .clk         (core_clk),
      .enable      (increment[index] | ~core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (!core_rst_n) begin
        value <= 32'b0;
      end else begin
        value <= value + 32'd1;
      end
    end

    assign count[index] = value;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_snapshot
    logic                   held_clk;
    logic [KINDS-1:0][31:0] value;

    aru_clock_gate u_held_gate (
      .clk         (core_clk),
      .enable      (snapshot | ~core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (held_clk)
    );

    // No reset of its own. The snapshot copies the counters in every reset
    // cycle, and they are zero from the first one on.
    always_ff @(posedge held_clk) begin
      for (int kind = 0; kind < KINDS; kind++) begin
        value[kind] <= count[kind*LANES + lane];
      end
    end

    for (genvar kind = 0; kind < KINDS; kind++) begin : g_kind
      assign held[kind*LANES + lane] = value[kind];
    end
  end

  // --------------------------------------------------------------------------
  // Read select
  // --------------------------------------------------------------------------
  // One-hot select, read as an AND-OR
  always_comb begin
    counter_value = 32'b0;
    for (int kind = 0; kind < KINDS; kind++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        counter_value = counter_value | (held[kind*LANES + lane] & {32{counter_kind[kind] & counter_lane[lane]}});
      end
    end
  end

endmodule
