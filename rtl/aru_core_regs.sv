// ============================================================================
// aru_core_regs.sv : core side of the crossing, registers and tables
// ============================================================================

module aru_core_regs
  import aru_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     core_rst_n,
  input  logic                     scan_en,

  // held request from the fabric
  input  logic                     cross_request,
  input  logic                     cross_write,
  input  logic [9:0]               cross_address,
  input  logic [31:0]              cross_wdata,
  input  logic [31:0]              cross_low,

  // held response to the fabric
  output logic                     cross_ack,
  output logic [ENTRY_W-1:0]       cross_rdata,
  output logic                     cross_error,
  output logic                     core_reset_flag,

  // configuration and lane admission
  output logic [CFG_W-1:0]         cfg,
  output logic [LANES-1:0]         lane_allow,

  // table access
  output logic [LANES-1:0]         table_ce,
  output logic                     table_we,
  output logic [GROUP_W-1:0]       table_addr,
  output logic [ENTRY_W-1:0]       table_wdata,
  input  logic [LANES*ENTRY_W-1:0] ram_rdata,

  // MBIST arbitration
  input  logic                     mbist_want,
  input  logic                     mbist_busy,
  output logic                     mbist_grant,

  // decision counters
  output logic                     snapshot,
  output logic [LANES-1:0]         counter_lane,
  output logic [2:0]               counter_kind,
  input  logic [31:0]              counter_value
);

  // --------------------------------------------------------------------------
  // Register map, word addresses
  // --------------------------------------------------------------------------
  localparam logic [9:0] ADDR_CONTROL     = 10'h004;
  localparam logic [9:0] ADDR_CORE_STATUS = 10'h005;
  localparam logic [9:0] ADDR_WEIGHTS     = 10'h006;
  localparam logic [9:0] ADDR_TABLE_COPY  = 10'h007;
  localparam logic [9:0] ADDR_SNAPSHOT    = 10'h008;

  localparam int COPY_W = 4;

  // --------------------------------------------------------------------------
  // Request synchronizer and arming
  // --------------------------------------------------------------------------
  // The synchronizer leaves reset at 1, and a request is taken only after it
  // has been seen low. A request left over from before a core reset is
  // therefore never executed from its held data.
  logic request;
  logic armed;

  aru_sync #(.RESET_VALUE(1'b1)) u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (cross_request),
    .q     (request)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      armed <= 1'b0;
    end else if (!request) begin
      armed <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Take and arbitration
  // --------------------------------------------------------------------------
  logic              busy;
  logic              table_busy;
  logic [4:0]        step;
  logic              ack;
  logic              take;
  logic              is_table;
  logic              is_control_write;
  logic              mbist_block;
  logic              refuse;
  logic              take_table_write;
  logic              take_table_read;
  logic [COPY_W-1:0] table_copy;

  assign take = armed & request & ~busy;
  assign is_table = cross_address[9];
  assign is_control_write = cross_write & (cross_address == ADDR_CONTROL);

  // MBIST wins a tie with a table access
  assign mbist_grant = mbist_want & ~table_busy;
  assign mbist_block = mbist_busy | mbist_grant;
  assign refuse = mbist_block & (is_table | is_control_write);
  assign take_table_write = take & is_table & cross_write & ~mbist_block;
  assign take_table_read = take & is_table & ~cross_write & ~mbist_block;

  // --------------------------------------------------------------------------
  // Operation in progress
  // --------------------------------------------------------------------------
  logic op_clk;
  logic op_refused;
  logic op_table_write;
  logic op_table_read;
  logic op_counter;
  logic op_write;
  logic op_control;
  logic op_core_status;
  logic op_weights;
  logic op_table_copy;
  logic op_snapshot;
  logic [LANES-1:0] op_counter_lane;
  logic [2:0] op_counter_kind;

  aru_clock_gate u_op_gate (
    .clk         (core_clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (op_clk)
  );

  always_ff @(posedge op_clk) begin
    op_refused        <= refuse;
    op_table_write    <= take_table_write;
    op_table_read     <= take_table_read;
    op_counter        <= cross_address[9:6] == 4'b0001;
    op_write          <= cross_write;
    op_control        <= cross_address == ADDR_CONTROL;
    op_core_status    <= cross_address == ADDR_CORE_STATUS;
    op_weights        <= cross_address == ADDR_WEIGHTS;
    op_table_copy     <= cross_address == ADDR_TABLE_COPY;
    op_snapshot       <= cross_address == ADDR_SNAPSHOT;
    for (int lane = 0; lane < LANES; lane++) begin
      op_counter_lane[lane] <= cross_address[3:0] == 4'(lane);
    end
    for (int kind = 0; kind < 3; kind++) begin
      op_counter_kind[kind] <= cross_address[5:4] == 2'(kind);
    end
  end

  // Steps count from the cycle after the take. Registers and table writes
  // load the response in step 0, a table write reaches the SRAMs in step 2
  // and a table read returns in step 3.
  logic op_table;
  logic respond;
  logic ack_set;
  logic register_write;

  assign op_table = op_table_write | op_table_read;
  assign respond = (step[0] & ~op_table_read) | (step[3] & op_table_read);
  assign ack_set = (step[1] & ~op_table) | (step[2] & op_table_write) | (step[4] & op_table_read);
  assign register_write = step[0] & op_write & ~op_refused & ~op_table;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      busy       <= 1'b0;
      table_busy <= 1'b0;
      step       <= 5'b0;
      ack        <= 1'b0;
    end else begin
      step <= {step[3:0], take};

      if (take) begin
        busy <= 1'b1;
      end else if (ack & ~request) begin
        busy <= 1'b0;
      end

      if (take_table_write | take_table_read) begin
        table_busy <= 1'b1;
      end else if (ack_set) begin
        table_busy <= 1'b0;
      end

      if (ack_set) begin
        ack <= 1'b1;
      end else if (!request) begin
        ack <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // CONTROL
  // --------------------------------------------------------------------------
  logic table_ready;
  logic table_ready_next;

  always_comb begin
    table_ready_next = table_ready;
    if (mbist_grant) begin
      table_ready_next = 1'b0;
    end else if (register_write & op_control) begin
      table_ready_next = cross_wdata[0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      table_ready <= 1'b0;
    end else begin
      table_ready <= table_ready_next;
    end
  end

  // --------------------------------------------------------------------------
  // WEIGHTS and TABLE_COPY
  // --------------------------------------------------------------------------
  logic                weights_clk;
  logic                copy_clk;
  logic [WEIGHT_W-1:0] wmin;
  logic [WEIGHT_W-1:0] wnonmin;
  logic [WEIGHT_W-1:0] hint_weight;
  logic [OFFSET_W-1:0] offset;

  aru_clock_gate u_weights_gate (
    .clk         (core_clk),
    .enable      ((register_write & op_weights) | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (weights_clk)
  );

  always_ff @(posedge weights_clk) begin
    if (!core_rst_n) begin
      wmin        <= '0;
      wnonmin     <= '0;
      hint_weight <= '0;
      offset      <= '0;
    end else begin
      wmin        <= cross_wdata[2:0];
      wnonmin     <= cross_wdata[6:4];
      hint_weight <= cross_wdata[10:8];
      offset      <= cross_wdata[23:16];
    end
  end

  aru_clock_gate u_copy_gate (
    .clk         (core_clk),
    .enable      ((register_write & op_table_copy) | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (!core_rst_n) begin
      table_copy <= '0;
    end else begin
      table_copy <= cross_wdata[COPY_W-1:0];
    end
  end

  assign cfg[CFG_WMIN_LSB +: WEIGHT_W]    = wmin;
  assign cfg[CFG_WNONMIN_LSB +: WEIGHT_W] = wnonmin;
  assign cfg[CFG_HINTW_LSB +: WEIGHT_W]   = hint_weight;
  assign cfg[CFG_OFFSET_LSB +: OFFSET_W]  = offset;

  // --------------------------------------------------------------------------
  // SNAPSHOT
  // --------------------------------------------------------------------------
  logic snapshot_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      snapshot_q <= 1'b0;
    end else begin
      snapshot_q <= register_write & op_snapshot;
    end
  end

  assign snapshot = snapshot_q;
  assign counter_lane = op_counter_lane;
  assign counter_kind = op_counter_kind;

  // --------------------------------------------------------------------------
  // Lane admission
  // --------------------------------------------------------------------------
  // A lane is held off in the cycle after the take. Its last header then
  // looks up one cycle before the access, and its next one cycle after it.
  logic [LANES-1:0] lane_allow_q;
  logic [LANES-1:0] lane_hold;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_hold[lane] = take_table_write | (take_table_read & (table_copy == COPY_W'(lane)));
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      lane_allow_q <= '0;
    end else begin
      lane_allow_q <= {LANES{table_ready_next & ~mbist_block}} & ~lane_hold;
    end
  end

  assign lane_allow = lane_allow_q;

  // --------------------------------------------------------------------------
  // Table access
  // --------------------------------------------------------------------------
  logic             table_clk;
  logic             wdata_clk;
  logic             table_load;
  logic [LANES-1:0] table_ce_q;
  logic [LANES-1:0] copy_select;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      copy_select[lane] = table_copy == COPY_W'(lane);
    end
  end

  assign table_load = step[1] & op_table;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      table_ce_q <= '0;
    end else begin
      table_ce_q <= {LANES{step[1] & op_table_write}} | ({LANES{step[1] & op_table_read}} & copy_select);
    end
  end

  aru_clock_gate u_table_gate (
    .clk         (core_clk),
    .enable      (table_load | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    if (!core_rst_n) begin
      table_we   <= 1'b0;
      table_addr <= '0;
    end else begin
      table_we   <= op_table_write;
      table_addr <= cross_address[8:1];
    end
  end

  aru_clock_gate u_wdata_gate (
    .clk         (core_clk),
    .enable      (step[1] & op_table_write),
    .test_enable (scan_en),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    table_wdata <= {cross_wdata, cross_low};
  end

  assign table_ce = table_ce_q;

  // --------------------------------------------------------------------------
  // Held response
  // --------------------------------------------------------------------------
  // Loaded before the acknowledge rises and held until the next take. It has
  // no reset because the fabric may be sampling it when a core reset starts.
  logic               response_clk;
  logic [ENTRY_W-1:0] table_word;
  logic [31:0]        register_value;
  logic [ENTRY_W-1:0] rdata_q;
  logic               error_q;

  always_comb begin
    table_word = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      table_word = table_word | (ram_rdata[lane*ENTRY_W +: ENTRY_W] & {ENTRY_W{copy_select[lane]}});
    end
  end

  always_comb begin
    register_value = 32'b0;
    if (op_counter) begin
      register_value = counter_value;
    end else if (op_control) begin
      register_value[0] = table_ready;
    end else if (op_core_status) begin
      register_value[0] = table_ready;
      register_value[1] = mbist_busy;
    end else if (op_weights) begin
      register_value[2:0]   = wmin;
      register_value[6:4]   = wnonmin;
      register_value[10:8]  = hint_weight;
      register_value[23:16] = offset;
    end else if (op_table_copy) begin
      register_value[COPY_W-1:0] = table_copy;
    end
  end

  aru_clock_gate u_response_gate (
    .clk         (core_clk),
    .enable      (respond),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    error_q <= op_refused;
    if (op_table_read) begin
      rdata_q <= table_word;
    end else begin
      rdata_q <= {32'b0, register_value};
    end
  end

  assign cross_ack   = ack;
  assign cross_rdata = rdata_q;
  assign cross_error = error_q;

  // --------------------------------------------------------------------------
  // Reset flag for the fabric side
  // --------------------------------------------------------------------------
  logic core_reset_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_reset_q <= 1'b1;
    end else begin
      core_reset_q <= 1'b0;
    end
  end

  assign core_reset_flag = core_reset_q;

endmodule
