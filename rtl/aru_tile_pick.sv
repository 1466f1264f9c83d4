// ============================================================================
// aru_tile_pick.sv : two candidate slots of one class
// ============================================================================

module aru_tile_pick
  import aru_pkg::*;
(
  input  logic [SLOTS/2-1:0] slot_valid,
  input  logic [1:0]         start,
  output logic [SLOTS/2-1:0] first_select,
  output logic [SLOTS/2-1:0] second_select,
  output logic               second_lower
);

  localparam int CLASS_SLOTS = SLOTS / 2;

  // Each select is a sum of products over the start slot, because the
  // selects steer the 64-port gather and must settle early.
  always_comb begin
    first_select  = '0;
    second_select = '0;
    for (int slot = 0; slot < CLASS_SLOTS; slot++) begin
      for (int from = 0; from < CLASS_SLOTS; from++) begin
        int passed_valid;

        // valid slots passed on the way from the start to this slot
        passed_valid = 0;
        for (int step = 0; step < (slot - from + CLASS_SLOTS) % CLASS_SLOTS; step++) begin
          passed_valid = passed_valid + int'(slot_valid[(from + step) % CLASS_SLOTS]);
        end

        if (start == 2'(from) && slot_valid[slot]) begin
          first_select[slot]  = first_select[slot] || passed_valid == 0;
          second_select[slot] = second_select[slot] || passed_valid == 1;
        end
      end
    end
  end

  // B lies below A when the search wrapped between them
  always_comb begin
    second_lower = 1'b0;
    for (int low = 0; low < CLASS_SLOTS; low++) begin
      for (int high = low + 1; high < CLASS_SLOTS; high++) begin
        second_lower = second_lower || (second_select[low] && first_select[high]);
      end
    end
  end

endmodule
