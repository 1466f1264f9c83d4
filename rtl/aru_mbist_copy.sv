// ============================================================================
// aru_mbist_copy.sv : MBIST registers and write select beside an SRAM pair
// ============================================================================

module aru_mbist_copy
  import aru_pkg::*;
(
  input  logic               core_clk,
  input  logic               core_rst_n,
  input  logic               scan_en,

  // operation from the MBIST controller
  input  logic               mbist_active,
  input  logic               mbist_ce,
  input  logic               mbist_we,
  input  logic [GROUP_W-1:0] mbist_addr,
  input  logic               mbist_data,

  // table write data from the register block
  input  logic [ENTRY_W-1:0] table_wdata,

  // to the SRAM wrappers of the pair
  output logic               active,
  output logic               ce,
  output logic               we,
  output logic [GROUP_W-1:0] addr,
  output logic [ENTRY_W-1:0] write_data
);

  logic               copy_clk;
  logic               active_q;
  logic               ce_q;
  logic               we_q;
  logic [GROUP_W-1:0] addr_q;
  logic               data_q;

  // The gate opens with the controller's flag and closes a cycle after it,
  // once the copy has taken the flag's fall.
  aru_clock_gate u_copy_gate (
    .clk         (core_clk),
    .enable      (mbist_active | active_q | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  // The wrappers take the operation only while the copied flag is set, so
  // the operation itself needs no reset.
  always_ff @(posedge copy_clk) begin
    if (!core_rst_n) begin
      active_q <= 1'b0;
    end else begin
      active_q <= mbist_active;
    end
  end

  always_ff @(posedge copy_clk) begin
    ce_q   <= mbist_ce;
    we_q   <= mbist_we;
    addr_q <= mbist_addr;
    data_q <= mbist_data;
  end

  // MBIST data is all zeros or all ones
  assign write_data = active_q ? {ENTRY_W{data_q}} : table_wdata;

  assign active = active_q;
  assign ce     = ce_q;
  assign we     = we_q;
  assign addr   = addr_q;

endmodule
