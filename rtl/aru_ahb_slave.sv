// ============================================================================
// aru_ahb_slave.sv : AHB-Lite slave and fabric side of the crossing
// ============================================================================

module aru_ahb_slave
  import aru_pkg::*;
(
  input  logic               fab_clk,
  input  logic               fab_rst_n,
  input  logic               scan_en,

  // AHB-Lite
  input  logic               ahb_hsel,
  input  logic [15:0]        ahb_haddr,
  input  logic [1:0]         ahb_htrans,
  input  logic               ahb_hwrite,
  input  logic [2:0]         ahb_hsize,
  input  logic [31:0]        ahb_hwdata,
  input  logic               ahb_hready,
  output logic [31:0]        ahb_hrdata,
  output logic               ahb_hreadyout,
  output logic               ahb_hresp,

  // held request to the core
  output logic               cross_request,
  output logic               cross_write,
  output logic [9:0]         cross_address,
  output logic [31:0]        cross_wdata,
  output logic [31:0]        cross_low,

  // held response from the core
  input  logic               cross_ack,
  input  logic [ENTRY_W-1:0] cross_rdata,
  input  logic               cross_error,
  input  logic               core_reset_flag
);

  // --------------------------------------------------------------------------
  // Register map, word addresses
  // --------------------------------------------------------------------------
  localparam logic [9:0] ADDR_ID          = 10'h000;
  localparam logic [9:0] ADDR_STATUS      = 10'h001;
  localparam logic [9:0] ADDR_CONTROL     = 10'h004;
  localparam logic [9:0] ADDR_CORE_STATUS = 10'h005;
  localparam logic [9:0] ADDR_WEIGHTS     = 10'h006;
  localparam logic [9:0] ADDR_TABLE_COPY  = 10'h007;
  localparam logic [9:0] ADDR_SNAPSHOT    = 10'h008;

  typedef enum logic [1:0] {
    READY,
    ERROR,
    LAUNCH,
    WAIT_ACK
  } state_t;

  state_t      state;
  logic        hreadyout_q;
  logic        hresp_q;
  logic [31:0] hrdata_q;

  logic        ack;
  logic        core_reset;

  logic        phase_write;
  logic [9:0]  phase_word;
  logic        stage_pending;
  logic [31:0] stage_low;
  logic [31:0] read_high;

  logic        request_q;
  logic        write_q;
  logic [9:0]  address_q;
  logic [31:0] wdata_q;
  logic [31:0] low_q;

  // --------------------------------------------------------------------------
  // Synchronizers from the core
  // --------------------------------------------------------------------------
  // Both leave a fabric reset at 1. The first request after the reset then
  // waits for any acknowledge that the core is still holding.
  aru_sync #(.RESET_VALUE(1'b1)) u_ack_sync (
    .clk   (fab_clk),
    .rst_n (fab_rst_n),
    .d     (cross_ack),
    .q     (ack)
  );

  aru_sync #(.RESET_VALUE(1'b1)) u_core_reset_sync (
    .clk   (fab_clk),
    .rst_n (fab_rst_n),
    .d     (core_reset_flag),
    .q     (core_reset)
  );

  // Core accesses wait two cycles after a fabric reset for live synchronizer
  // outputs. Otherwise the reset value of the core reset flag would refuse an
  // access made in the first cycle after the reset.
  logic [1:0] settle;
  logic       settled;

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      settle <= 2'b00;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  assign settled = settle[1];

  // --------------------------------------------------------------------------
  // Address phase decode
  // --------------------------------------------------------------------------
  logic [9:0] word;
  logic       sample;
  logic       shape_ok;
  logic       hit_id;
  logic       hit_status;
  logic       hit_core_rw;
  logic       hit_core_status;
  logic       hit_counter;
  logic       hit_table_low;
  logic       hit_table_high;
  logic       fab_read;
  logic       fab_stage;
  logic       core_access;
  logic       refuse;

  assign word = ahb_haddr[11:2];
  assign sample = ahb_hsel & ahb_hready & ahb_htrans[1] & hreadyout_q;
  assign shape_ok = (ahb_hsize == 3'b010) & (ahb_haddr[1:0] == 2'b00) & (ahb_haddr[15:12] == 4'h0);

  assign hit_id = word == ADDR_ID;
  assign hit_status = word == ADDR_STATUS;
  assign hit_core_status = word == ADDR_CORE_STATUS;
  assign hit_core_rw = (word == ADDR_CONTROL) | (word == ADDR_WEIGHTS) | (word == ADDR_TABLE_COPY) | (word == ADDR_SNAPSHOT);
  assign hit_counter = (word[9:6] == 4'b0001) & (word[5:4] != 2'b11);
  assign hit_table_low = word[9] & ~word[0];
  assign hit_table_high = word[9] & word[0];

  assign fab_read = ~ahb_hwrite & (hit_id | hit_status | hit_table_high);
  assign fab_stage = ahb_hwrite & hit_table_low;
  assign core_access = hit_core_rw | (~ahb_hwrite & (hit_core_status | hit_counter | hit_table_low)) | (ahb_hwrite & hit_table_high);
  assign refuse = ~shape_ok | ~(fab_read | fab_stage | core_access);

  // --------------------------------------------------------------------------
  // Transfer state and response
  // --------------------------------------------------------------------------
  logic handshake_idle;
  logic launch;
  logic complete;
  logic load_rdata;
  logic load_high;

  assign handshake_idle = ~request_q & ~ack;
  assign launch = (state == LAUNCH) & settled & ~core_reset & handshake_idle & fab_rst_n;
  assign complete = (state == WAIT_ACK) & ~core_reset & ack & ~cross_error;
  assign load_rdata = (sample & ~refuse & fab_read) | complete;
  assign load_high = complete & ~phase_write & phase_word[9];

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      state       <= READY;
      hreadyout_q <= 1'b1;
      hresp_q     <= 1'b0;
      request_q   <= 1'b0;
    end else begin
      case (state)
        READY: begin
          hresp_q <= 1'b0;
          if (sample & refuse) begin
            state       <= ERROR;
            hreadyout_q <= 1'b0;
            hresp_q     <= 1'b1;
          end else if (sample & core_access) begin
            state       <= LAUNCH;
            hreadyout_q <= 1'b0;
          end
        end

        ERROR: begin
          state       <= READY;
          hreadyout_q <= 1'b1;
        end

        LAUNCH: begin
          if (settled & core_reset) begin
            state   <= ERROR;
            hresp_q <= 1'b1;
          end else if (launch) begin
            state     <= WAIT_ACK;
            request_q <= 1'b1;
          end
        end

        WAIT_ACK: begin
          if (core_reset | (ack & cross_error)) begin
            state     <= ERROR;
            hresp_q   <= 1'b1;
            request_q <= 1'b0;
          end else if (ack) begin
            state       <= READY;
            hreadyout_q <= 1'b1;
            request_q   <= 1'b0;
          end
        end

        default: begin
          state       <= READY;
          hreadyout_q <= 1'b1;
          hresp_q     <= 1'b0;
        end
      endcase
    end
  end

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      stage_pending <= 1'b0;
    end else begin
      stage_pending <= sample & ~refuse & fab_stage;
    end
  end

  // --------------------------------------------------------------------------
  // Address phase register
  // --------------------------------------------------------------------------
  logic phase_clk;

  aru_clock_gate u_phase_gate (
    .clk         (fab_clk),
    .enable      (sample),
    .test_enable (scan_en),
    .gated_clk   (phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    phase_write <= ahb_hwrite;
    phase_word  <= word;
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------
  logic        rdata_clk;
  logic [31:0] fab_rdata;

  always_comb begin
    fab_rdata = read_high;
    if (hit_id) begin
      fab_rdata = BLOCK_ID;
    end else if (hit_status) begin
      fab_rdata = {31'b0, core_reset};
    end
  end

  aru_clock_gate u_rdata_gate (
    .clk         (fab_clk),
    .enable      (load_rdata | ~fab_rst_n),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!fab_rst_n) begin
      hrdata_q <= 32'b0;
    end else if (complete) begin
      hrdata_q <= cross_rdata[31:0];
    end else begin
      hrdata_q <= fab_rdata;
    end
  end

  // --------------------------------------------------------------------------
  // Table staging, low word written and high word read
  // --------------------------------------------------------------------------
  // Neither has a reset, because the staged low word must survive a fabric
  // reset.
  logic stage_clk;
  logic high_clk;

  aru_clock_gate u_stage_gate (
    .clk         (fab_clk),
    .enable      (stage_pending & fab_rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_low <= ahb_hwdata;
  end

  aru_clock_gate u_high_gate (
    .clk         (fab_clk),
    .enable      (load_high & fab_rst_n),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge high_clk) begin
    read_high <= cross_rdata[63:32];
  end

  // --------------------------------------------------------------------------
  // Held request
  // --------------------------------------------------------------------------
  // No reset, and loaded only while the handshake is idle. The core may be
  // reading these bits at any other time.
  logic held_clk;

  aru_clock_gate u_held_gate (
    .clk         (fab_clk),
    .enable      (launch),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    write_q   <= phase_write;
    address_q <= phase_word;
    wdata_q   <= ahb_hwdata;
    low_q     <= stage_low;
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp     = hresp_q;
  assign ahb_hrdata    = hrdata_q;

  assign cross_request = request_q;
  assign cross_write   = write_q;
  assign cross_address = address_q;
  assign cross_wdata   = wdata_q;
  assign cross_low     = low_q;

endmodule
