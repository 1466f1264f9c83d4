// ============================================================================
// sram_enable_dump.sv : header handshake and SRAM enables to a VCD
// ============================================================================

// A second root beside the bench, for runs on a netlist. The SRAM paths are
// the flattened, escaped instance names that synthesis and the layout keep.
module sram_enable_dump;

  string file_name;

  initial begin
    if (!$value$plusargs("sram_vcd=%s", file_name)) begin
      $fatal(1, "sram_enable_dump: no +sram_vcd=FILE");
    end
    $dumpfile(file_name);
    $dumpvars(0, aru_tb.core_clk, aru_tb.hdr_valid, aru_tb.hdr_ready,
              aru_tb.dut.\g_lane[0].u_table_ram.u_ram .ce_in,
              aru_tb.dut.\g_lane[1].u_table_ram.u_ram .ce_in,
              aru_tb.dut.\g_lane[2].u_table_ram.u_ram .ce_in,
              aru_tb.dut.\g_lane[3].u_table_ram.u_ram .ce_in,
              aru_tb.dut.\g_lane[4].u_table_ram.u_ram .ce_in,
              aru_tb.dut.\g_lane[5].u_table_ram.u_ram .ce_in,
              aru_tb.dut.\g_lane[6].u_table_ram.u_ram .ce_in,
              aru_tb.dut.\g_lane[7].u_table_ram.u_ram .ce_in,
              aru_tb.dut.\g_lane[8].u_table_ram.u_ram .ce_in,
              aru_tb.dut.\g_lane[9].u_table_ram.u_ram .ce_in,
              aru_tb.dut.\g_lane[10].u_table_ram.u_ram .ce_in,
              aru_tb.dut.\g_lane[11].u_table_ram.u_ram .ce_in,
              aru_tb.dut.\g_lane[12].u_table_ram.u_ram .ce_in,
              aru_tb.dut.\g_lane[13].u_table_ram.u_ram .ce_in,
              aru_tb.dut.\g_lane[14].u_table_ram.u_ram .ce_in,
              aru_tb.dut.\g_lane[15].u_table_ram.u_ram .ce_in);
  end

endmodule
