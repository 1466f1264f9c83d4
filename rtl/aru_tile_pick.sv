// ============================================================================
// aru_tile_pick.sv : two candidate slots of one class
// ============================================================================

module aru_tile_pick
  import aru_pkg::*;
(
  input  logic [SLOTS/2-1:0] slot_valid,
  input  logic [1:0]         start,
  output logic               first_found,
  output logic [1:0]         first_slot,
  output logic               second_found,
  output logic [1:0]         second_slot
);

  logic [1:0] slot;

  // circular search from the start slot
  always_comb begin
    first_found  = 1'b0;
    first_slot   = start;
    second_found = 1'b0;
    second_slot  = start;
    slot         = start;
    for (int step = 0; step < SLOTS / 2; step++) begin
      slot = start + 2'(step);
      if (slot_valid[slot]) begin
        if (!first_found) begin
          first_found = 1'b1;
          first_slot  = slot;
        end else if (!second_found) begin
          second_found = 1'b1;
          second_slot  = slot;
        end
      end
    end
  end

endmodule
