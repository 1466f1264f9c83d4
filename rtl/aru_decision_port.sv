// ============================================================================
// aru_decision_port.sv : D1 decision port register of one lane
// ============================================================================

module aru_decision_port
  import aru_pkg::*;
(
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             scan_en,

  input  logic             tile_valid,
  input  logic [DEC_W-1:0] tile_data,

  output logic             dec_valid,
  output logic [DEC_W-1:0] dec_data
);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      dec_valid <= 1'b0;
    end else begin
      dec_valid <= tile_valid;
    end
  end

  aru_gated_register #(.WIDTH(DEC_W)) u_data (
    .clk         (core_clk),
    .enable      (tile_valid),
    .test_enable (scan_en),
    .d           (tile_data),
    .q           (dec_data)
  );

endmodule
