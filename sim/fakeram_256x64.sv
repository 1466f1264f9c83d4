// ============================================================================
// fakeram_256x64.sv : simulation model of the 256x64 table SRAM
// ============================================================================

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
  // the lanes set in STUCK_LANES, one lane of each tile with lane 15 among
  // them. They stand for failing SRAMs in the testbench's MBIST fault run,
  // which must then find exactly their fail flags set. Each copy takes its
  // lane from its instance path, which names it in the RTL and in the
  // netlists alike.
  localparam logic [15:0] STUCK_LANES = 16'hA666;

  logic [63:0] stuck_mask;

  initial begin
    string path;
    int    lane;
    int    stuck_bit;
    stuck_mask = '0;
    if ($value$plusargs("fakeram_stuck_bit=%d", stuck_bit)) begin
      path = $sformatf("%m");
      lane = -1;
      for (int i = path.len() - 7; i >= 0; i--) begin
        if (lane < 0 && path.substr(i, i + 6) == "g_lane[") begin
          if ($sscanf(path.substr(i + 7, path.len() - 1), "%d", lane) != 1) lane = -1;
        end
      end
      if (lane < 0 || lane > 15) begin
        $error("fakeram_256x64: no lane number in the instance path %s", path);
      end else if (STUCK_LANES[lane]) begin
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
      rd_out <= memory[addr_in] | stuck_mask;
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
