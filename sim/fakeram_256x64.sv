// ============================================================================
// fakeram_256x64.sv : simulation model of the 256x64 table SRAM
// ============================================================================

// The testbench moves the injected fault by writing this variable. A package
// serves because the testbench must not reach into the design.
package fakeram_fault_pkg;
  logic [15:0] stuck_lanes = 16'hA666;
endpackage

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [256];
  logic        address_known;
  logic        write_sure;
  logic        write_maybe;

  assign address_known = (^addr_in !== 1'bx);
  assign write_sure    = (ce_in === 1'b1) && (we_in === 1'b1) && address_known;
  assign write_maybe   = (ce_in !== 1'b0) && (we_in !== 1'b0) && !write_sure;

  // --------------------------------------------------------------------------
  // Injected fault
  // --------------------------------------------------------------------------
  // +fakeram_stuck_bit=N holds bit N of every word read at 1 in the SRAMs of
  // the lanes set in fakeram_fault_pkg::stuck_lanes, from the next read on
  // after a change. They start as one lane of each tile, lane 15 among them.
  // Each copy takes its lane from its instance path, which names it in the
  // RTL and in the netlists alike.
  logic [63:0] stuck_mask;
  logic [3:0]  lane;

  initial begin
    string path;
    int    found;
    int    stuck_bit;
    stuck_mask = '0;
    lane = '0;
    if ($value$plusargs("fakeram_stuck_bit=%d", stuck_bit)) begin
      path = $sformatf("%m");
      found = -1;
      for (int i = path.len() - 7; i >= 0; i--) begin
        if (found < 0 && path.substr(i, i + 6) == "g_lane[") begin
          if ($sscanf(path.substr(i + 7, path.len() - 1), "%d", found) != 1) found = -1;
        end
      end
      if (found < 0 || found > 15) begin
        $error("fakeram_256x64: no lane number in the instance path %s", path);
      end else begin
        lane = 4'(found);
        stuck_mask[stuck_bit] = 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read port
  // --------------------------------------------------------------------------
  // A write edge also reads, and rd_out then gives the word as it was before
  // the write. The output holds while the SRAM is deselected.
  always_ff @(posedge clk) begin
    if (ce_in === 1'b1) begin
      rd_out <= memory[addr_in] | (fakeram_fault_pkg::stuck_lanes[lane] ? stuck_mask : 64'h0);
    end else if (ce_in !== 1'b0) begin
      rd_out <= 'x;
    end
  end

  // --------------------------------------------------------------------------
  // Write port
  // --------------------------------------------------------------------------
  // An unknown enable or address makes every word it may have hit unknown.
  always_ff @(posedge clk) begin
    if (write_sure) begin
      memory[addr_in] <= wd_in;
    end else if (write_maybe && address_known) begin
      memory[addr_in] <= 'x;
    end else if (write_maybe) begin
      for (int word = 0; word < 256; word++) begin
        memory[word] <= 'x;
      end
    end
  end

endmodule
