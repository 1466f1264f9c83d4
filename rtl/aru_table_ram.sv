// ============================================================================
// aru_table_ram.sv : one lane's table SRAM with the MBIST multiplexer
// ============================================================================

module aru_table_ram
  import aru_pkg::*;
(
  input  logic               core_clk,

  // lookup from the lane's H1 register
  input  logic               lookup_valid,
  input  logic [GROUP_W-1:0] lookup_group,

  // table access from the register block
  input  logic               table_ce,
  input  logic               table_we,
  input  logic [GROUP_W-1:0] table_addr,

  // memory BIST
  input  logic               mbist_active,
  input  logic               mbist_ce,
  input  logic               mbist_we,
  input  logic [GROUP_W-1:0] mbist_addr,

  // write data of either, selected once for all SRAMs
  input  logic [ENTRY_W-1:0] write_data,

  output logic [ENTRY_W-1:0] rdata
);

  logic               ram_ce;
  logic               ram_we;
  logic [GROUP_W-1:0] ram_addr;

  // MBIST, then a table access, then a lookup. The register block never
  // drives table_ce while a lookup of the same lane is pending.
  assign ram_ce    = mbist_active ? mbist_ce    : (table_ce | lookup_valid);
  assign ram_we    = mbist_active ? mbist_we    : (table_ce & table_we);
  assign ram_addr  = mbist_active ? mbist_addr  : (table_ce ? table_addr : lookup_group);

  fakeram_256x64 u_ram (
    .rd_out  (rdata),
    .addr_in (ram_addr),
    .we_in   (ram_we),
    .wd_in   (write_data),
    .clk     (core_clk),
    .ce_in   (ram_ce)
  );

endmodule
