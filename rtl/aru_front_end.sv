// ============================================================================
// aru_front_end.sv : header port, ready and side fields of one lane
// ============================================================================

module aru_front_end
  import aru_pkg::*;
(
  input  logic               core_clk,
  input  logic               core_rst_n,
  input  logic               core_rst_port_n,
  input  logic               scan_en,

  input  logic               hdr_valid,
  input  logic [HDR_W-1:0]   hdr_data,
  output logic               hdr_ready,
  input  logic               lane_allow,

  output logic               lookup_valid,
  output logic [GROUP_W-1:0] lookup_group,

  output logic               side_valid,
  output logic [SIDE_W-1:0]  side
);

  localparam int HEADER_W = FLOW_W + TAG_W + VC_W + 1 + GROUP_W;

  // ==========================================================================
  // H1: header port register
  // ==========================================================================
  logic                accept;
  logic                ready_q;
  logic                header_valid_q;
  logic [HEADER_W-1:0] header_d;
  logic [HEADER_W-1:0] header_q;
  logic [FLOW_W-1:0]   flow_q;
  logic [TAG_W-1:0]    tag_q;
  logic [VC_W-1:0]     vc_q;
  logic                detour_q;
  logic [GROUP_W-1:0]  group_q;

  assign accept = hdr_valid & ready_q;

  // Ready also takes the reset straight from the block's port, so it falls
  // in the cycle after core_rst_n is sampled low instead of three cycles
  // later with the rest of the lane.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ready_q        <= 1'b0;
      header_valid_q <= 1'b0;
    end else begin
      ready_q        <= lane_allow & core_rst_port_n;
      header_valid_q <= accept;
    end
  end

  // header bits 23 to 17 are not kept
  assign header_d = {hdr_data[HDR_FLOW_LSB +: FLOW_W],
                     hdr_data[HDR_TAG_LSB +: TAG_W],
                     hdr_data[HDR_VC_LSB +: VC_W],
                     hdr_data[HDR_DETOUR_BIT],
                     hdr_data[HDR_GROUP_LSB +: GROUP_W]};

  aru_gated_register #(.WIDTH(HEADER_W)) u_header (
    .clk         (core_clk),
    .enable      (accept),
    .test_enable (scan_en),
    .d           (header_d),
    .q           (header_q)
  );

  assign {flow_q, tag_q, vc_q, detour_q, group_q} = header_q;

  assign hdr_ready    = ready_q;
  assign lookup_valid = header_valid_q;
  assign lookup_group = group_q;

  // ==========================================================================
  // H2: side fields beside the SRAM
  // ==========================================================================
  logic [HASH_W-1:0] hash;
  logic [SIDE_W-1:0] side_d;

  assign hash = flow_q[3:0] ^ flow_q[7:4] ^ group_q[3:0] ^ group_q[7:4];

  assign side_d[SIDE_DETOUR]               = detour_q;
  assign side_d[SIDE_VC_LSB +: VC_W]       = vc_q;
  assign side_d[SIDE_TAG_LSB +: TAG_W]     = tag_q;
  assign side_d[SIDE_HASH_LSB +: HASH_W]   = hash;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      side_valid <= 1'b0;
    end else begin
      side_valid <= header_valid_q;
    end
  end

  aru_gated_register #(.WIDTH(SIDE_W)) u_side (
    .clk         (core_clk),
    .enable      (header_valid_q),
    .test_enable (scan_en),
    .d           (side_d),
    .q           (side)
  );

endmodule
