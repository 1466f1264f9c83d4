// ============================================================================
// aru_reset_tree.sv : registered core reset tree
// ============================================================================

module aru_reset_tree (
  input  logic core_clk,
  input  logic core_rst_n,
  output logic tile_rst_n,
  output logic top_rst_n
);

  logic port_stage_n;

  // The tiles register tile_rst_n once more at their pins, so the third stage
  // here releases the top's own logic in the same cycle as the tiles.
  always_ff @(posedge core_clk) begin
    port_stage_n <= core_rst_n;
    tile_rst_n   <= port_stage_n;
    top_rst_n    <= tile_rst_n;
  end

endmodule
