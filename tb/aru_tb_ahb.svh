// ============================================================================
// aru_tb_ahb.svh : AHB-Lite master, bus monitor and register access
// ============================================================================

// ----------------------------------------------------------------------------
// Register map
// ----------------------------------------------------------------------------
localparam logic [15:0] REG_ID          = 16'h0000;
localparam logic [15:0] REG_STATUS      = 16'h0004;
localparam logic [15:0] REG_CONTROL     = 16'h0010;
localparam logic [15:0] REG_CORE_STATUS = 16'h0014;
localparam logic [15:0] REG_WEIGHTS     = 16'h0018;
localparam logic [15:0] REG_TABLE_COPY  = 16'h001C;
localparam logic [15:0] REG_SNAPSHOT    = 16'h0020;
localparam logic [15:0] REG_DECISIONS   = 16'h0100;
localparam logic [15:0] REG_NONMINIMAL  = 16'h0140;
localparam logic [15:0] REG_NOROUTE     = 16'h0180;
localparam logic [15:0] REG_TABLE       = 16'h0800;

localparam logic [31:0] ID_VALUE        = 32'h4152_0102;
localparam logic [31:0] WEIGHTS_MASK    = 32'h00FF_0777;

function automatic logic [15:0] table_lo(input int e);
  return REG_TABLE + 16'(8 * e);
endfunction

function automatic logic [15:0] table_hi(input int e);
  return REG_TABLE + 16'(8 * e + 4);
endfunction

function automatic bit is_table(input logic [15:0] addr);
  return addr >= 16'h0800 && addr < 16'h1000;
endfunction

// ----------------------------------------------------------------------------
// Transfer list and master
// ----------------------------------------------------------------------------
localparam int XF_MAX       = 520;
localparam int RESP_NONE    = -1;
localparam int RESP_OKAY    = 0;
localparam int RESP_ERROR   = 1;
localparam int RESP_ABORTED = 2;

localparam logic [1:0] HTRANS_IDLE   = 2'd0;
localparam logic [1:0] HTRANS_BUSY   = 2'd1;
localparam logic [1:0] HTRANS_NONSEQ = 2'd2;
localparam logic [1:0] HTRANS_SEQ    = 2'd3;

logic [15:0] xf_addr [0:XF_MAX-1];
logic        xf_write [0:XF_MAX-1];
logic [2:0]  xf_size [0:XF_MAX-1];
logic [1:0]  xf_trans [0:XF_MAX-1];
logic        xf_sel [0:XF_MAX-1];
logic [31:0] xf_wdata [0:XF_MAX-1];
int          xf_resp [0:XF_MAX-1];
logic [31:0] xf_rdata [0:XF_MAX-1];
int          xf_waits [0:XF_MAX-1];
int          xf_count = 0;

int          bfm_dp_xfer = -1;
int          bfm_dp_cycle = 0;
bit          bfm_busy = 1'b0;

task automatic ahb_drive_idle();
  ahb_hsel = 1'b0;
  ahb_haddr = '0;
  ahb_htrans = HTRANS_IDLE;
  ahb_hwrite = 1'b0;
  ahb_hsize = 3'd2;
  ahb_hwdata = '0;
endtask

function automatic void xf_clear();
  xf_count = 0;
endfunction

function automatic void xf_add(input logic [15:0] addr, input bit write, input logic [31:0] wdata,
                               input logic [2:0] size = 3'd2, input logic [1:0] trans = HTRANS_NONSEQ,
                               input bit sel = 1'b1);
  xf_addr[xf_count] = addr;
  xf_write[xf_count] = write;
  xf_wdata[xf_count] = wdata;
  xf_size[xf_count] = size;
  xf_trans[xf_count] = trans;
  xf_sel[xf_count] = sel;
  xf_count++;
endfunction

// Runs the list with every address phase in the data phase of the one
// before. With aligned set the caller already stands just after the edge
// that starts the first address cycle. A fabric reset ends the list.
task automatic ahb_run(input bit aligned = 1'b0);
  int ia;
  int id;
  int dpc;
  logic ready;
  logic resp;
  logic [31:0] rdata;

  bfm_busy = 1'b1;
  for (int i = 0; i < xf_count; i++) begin
    xf_resp[i] = RESP_NONE;
    xf_waits[i] = 0;
    xf_rdata[i] = '0;
  end
  ia = 0;
  id = -1;
  dpc = 0;
  if (!aligned) fab_step();
  forever begin
    if (ia < xf_count) begin
      ahb_hsel = xf_sel[ia];
      ahb_haddr = xf_addr[ia];
      ahb_htrans = xf_trans[ia];
      ahb_hwrite = xf_write[ia];
      ahb_hsize = xf_size[ia];
    end else begin
      ahb_hsel = 1'b0;
      ahb_htrans = HTRANS_IDLE;
      ahb_hwrite = 1'b0;
    end
    if (id >= 0) ahb_hwdata = xf_write[id] ? xf_wdata[id] : rand32();
    bfm_dp_xfer = id;
    bfm_dp_cycle = dpc;

    @(negedge fab_clk);
    ready = ahb_hreadyout;
    resp = ahb_hresp;
    rdata = ahb_hrdata;
    if (id >= 0) begin
      if (ready === 1'b1) begin
        xf_resp[id] = (resp === 1'b0) ? RESP_OKAY : RESP_ERROR;
        xf_rdata[id] = rdata;
      end else begin
        if (resp !== 1'b1) xf_waits[id]++;
        dpc++;
      end
    end
    if (fab_rst_n !== 1'b1) begin
      if (id >= 0 && ready !== 1'b1) xf_resp[id] = RESP_ABORTED;
      for (int i = ia; i < xf_count; i++) xf_resp[i] = RESP_ABORTED;
      ahb_drive_idle();
      break;
    end
    if (ready === 1'b1) begin
      if (ia < xf_count) begin
        id = ia;
        ia++;
        dpc = 0;
      end else begin
        id = -1;
      end
    end else if (id < 0) begin
      report_fail("hreadyout low with no transfer of the master in its data phase");
      ahb_drive_idle();
      break;
    end
    if (ia >= xf_count && id < 0) break;
    fab_step();
  end
  bfm_dp_xfer = -1;
  bfm_busy = 1'b0;
endtask

// ----------------------------------------------------------------------------
// Bus monitor
// ----------------------------------------------------------------------------
localparam int AHB_WAIT_LIMIT = 12;

bit          fab_seen_low = 1'b0;
bit          fab_prev_low = 1'b0;
bit          dp_on = 1'b0;
bit          dp_err_first = 1'b0;
bit          dp_fab_only = 1'b0;
int          dp_waits = 0;
logic [15:0] dp_addr;

// Registers of the fabric domain answer without a wait state.
function automatic bit fab_register(input logic [15:0] addr, input logic write, input logic [2:0] size);
  if (size != 3'd2) return 1'b0;
  if (!write && (addr == REG_ID || addr == REG_STATUS)) return 1'b1;
  if (is_table(addr) && addr[2:0] == 3'd0 && write) return 1'b1;
  if (is_table(addr) && addr[2:0] == 3'd4 && !write) return 1'b1;
  return 1'b0;
endfunction

task automatic ahb_monitor();
  if (fab_seen_low && fab_prev_low) begin
    `ARU_CHECK(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0,
               ("hreadyout %b hresp %b during a fabric reset, expected 1 and 0", ahb_hreadyout, ahb_hresp))
    dp_on = 1'b0;
    dp_err_first = 1'b0;
  end else if (fab_seen_low) begin
    `ARU_CHECK(!$isunknown({ahb_hreadyout, ahb_hresp}),
               ("hreadyout %b hresp %b unknown", ahb_hreadyout, ahb_hresp))
    if (!dp_on) begin
      `ARU_CHECK(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0,
                 ("hreadyout %b hresp %b with no transfer in its data phase, expected a zero-wait OKAY",
                  ahb_hreadyout, ahb_hresp))
    end else if (dp_err_first) begin
      `ARU_CHECK(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b1,
                 ("address %h: second ERROR cycle shows hreadyout %b hresp %b", dp_addr, ahb_hreadyout, ahb_hresp))
    end else if (ahb_hreadyout === 1'b1 && ahb_hresp === 1'b1) begin
      report_fail($sformatf("address %h: ERROR response without its first cycle", dp_addr));
    end else if (ahb_hreadyout === 1'b0 && ahb_hresp === 1'b0) begin
      dp_waits++;
      `ARU_CHECK(dp_waits <= AHB_WAIT_LIMIT, ("address %h: wait state %0d, limit %0d", dp_addr, dp_waits, AHB_WAIT_LIMIT))
      `ARU_CHECK(!dp_fab_only, ("address %h: wait state on a register of the fabric domain", dp_addr))
    end
  end

  // the address phase of this cycle is taken at its end unless a reset hits
  if (fab_seen_low) begin
    if (ahb_hreadyout === 1'b1) begin
      dp_on = ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1;
      dp_addr = ahb_haddr;
      dp_fab_only = fab_register(ahb_haddr, ahb_hwrite, ahb_hsize);
      dp_waits = 0;
      dp_err_first = 1'b0;
    end else begin
      dp_err_first = ahb_hresp === 1'b1;
    end
  end
  if (fab_rst_n !== 1'b1) begin
    fab_seen_low = 1'b1;
    dp_on = 1'b0;
    dp_err_first = 1'b0;
  end
  fab_prev_low = fab_rst_n !== 1'b1;
endtask

always @(negedge fab_clk) begin
  if (clocks_ready && !bench_done) ahb_monitor();
end

// ----------------------------------------------------------------------------
// What the bench knows of the registers
// ----------------------------------------------------------------------------
int          tw_xfer = -1;
int          tw_close_at = -1;
int          tw_close_outcome = TW_OKAY;

// Opens the hdr_ready windows that the list needs before it runs.
function automatic void xf_prepare();
  logic [31:0] staged;
  staged = tb_staging;
  tw_xfer = -1;
  for (int i = 0; i < xf_count; i++) begin
    if (xf_sel[i] && xf_trans[i][1] && xf_size[i] == 3'd2) begin
      if (xf_write[i] && xf_addr[i] == REG_CONTROL) ready_relax_open = 1'b1;
      if (xf_write[i] && is_table(xf_addr[i]) && xf_addr[i][2:0] == 3'd0) staged = xf_wdata[i];
      if (is_table(xf_addr[i]) && tw_xfer < 0 &&
          ((xf_write[i] && xf_addr[i][2:0] == 3'd4) || (!xf_write[i] && xf_addr[i][2:0] == 3'd0))) begin
        tw_xfer = i;
        tw_close_at = -1;
        tw_begin(xf_write[i], int'(tb_table_copy), xf_addr[i][10:3], {xf_wdata[i], staged});
      end
    end
  end
endfunction

// Applies what the responses imply once the list has run.
function automatic void xf_finish();
  bit control_seen;
  control_seen = 1'b0;
  for (int i = 0; i < xf_count; i++) begin
    if (xf_sel[i] && xf_trans[i][1] && xf_size[i] == 3'd2 && xf_write[i]) begin
      if (xf_addr[i] == REG_CONTROL) begin
        control_seen = 1'b1;
        if (xf_resp[i] == RESP_OKAY) tb_table_ready = xf_wdata[i][0];
      end
      if (xf_resp[i] == RESP_OKAY && xf_addr[i] == REG_TABLE_COPY) tb_table_copy = xf_wdata[i][3:0];
      if (xf_resp[i] == RESP_OKAY && is_table(xf_addr[i]) && xf_addr[i][2:0] == 3'd0) tb_staging = xf_wdata[i];
    end
  end
  if (control_seen) begin
    ready_relax_open = 1'b0;
    ready_relax_until = core_cycle + 2;
  end
  if (tw_xfer >= 0) begin
    if (xf_resp[tw_xfer] == RESP_OKAY) begin
      tw_end(TW_OKAY);
    end else if (xf_resp[tw_xfer] == RESP_ERROR) begin
      tw_end(TW_ERROR);
    end else begin
      // The core may still finish an access that it took before the reset.
      tw_close_outcome = TW_ABORTED;
      tw_close_at = core_cycle + 60;
    end
  end
endfunction

always @(negedge core_clk) begin
  if (tw_open && tw_close_at >= 0 && core_cycle >= tw_close_at) begin
    tw_close_at = -1;
    tw_end(tw_close_outcome);
  end
end

// The master runs as one process that the tests hand their lists to, so its
// code is built once and not at every call.
bit ahb_request = 1'b0;
bit ahb_aligned = 1'b0;

initial begin
  wait (clocks_ready);
  forever begin
    wait (ahb_request);
    xf_prepare();
    ahb_run(ahb_aligned);
    xf_finish();
    ahb_request = 1'b0;
  end
end

task automatic ahb_exec(input bit aligned = 1'b0);
  ahb_aligned = aligned;
  ahb_request = 1'b1;
  wait (!ahb_request);
endtask

// ----------------------------------------------------------------------------
// Register access
// ----------------------------------------------------------------------------
function automatic string resp_name(input int resp);
  case (resp)
    RESP_OKAY:    return "OKAY";
    RESP_ERROR:   return "ERROR";
    RESP_ABORTED: return "no response (reset)";
    default:      return "none";
  endcase
endfunction

task automatic reg_access(input logic [15:0] addr, input bit write, input logic [31:0] wdata,
                          input int expect_resp, output logic [31:0] rdata,
                          input logic [2:0] size = 3'd2);
  xf_clear();
  xf_add(addr, write, wdata, size);
  ahb_exec();
  rdata = xf_rdata[0];
  if (expect_resp != RESP_NONE)
    `ARU_CHECK(xf_resp[0] == expect_resp,
               ("%s of address %h (size %0d): response %s, expected %s", choose(write, "write", "read"), addr, size,
                resp_name(xf_resp[0]), resp_name(expect_resp)))
endtask

task automatic reg_write(input logic [15:0] addr, input logic [31:0] data, input int expect_resp = RESP_OKAY);
  logic [31:0] unused;
  reg_access(addr, 1'b1, data, expect_resp, unused);
endtask

task automatic reg_read(input logic [15:0] addr, output logic [31:0] data, input int expect_resp = RESP_OKAY);
  reg_access(addr, 1'b0, 32'h0, expect_resp, data);
endtask

task automatic reg_expect(input logic [15:0] addr, input logic [31:0] value, input string what = "");
  logic [31:0] data;
  reg_read(addr, data);
  if (xf_resp[0] == RESP_OKAY)
    `ARU_CHECK(data === value, ("read of address %h %s: %h, expected %h", addr, what, data, value))
endtask

// Writes entry e of every copy: the low word is staged, the high word writes.
task automatic table_write(input int e, input logic [63:0] value, input int expect_resp = RESP_OKAY);
  xf_clear();
  xf_add(table_lo(e), 1'b1, value[31:0]);
  xf_add(table_hi(e), 1'b1, value[63:32]);
  ahb_exec();
  if (expect_resp == RESP_OKAY)
    `ARU_CHECK(xf_resp[0] == RESP_OKAY, ("staging write of entry %0d: response %s", e, resp_name(xf_resp[0])))
  if (expect_resp != RESP_NONE)
    `ARU_CHECK(xf_resp[1] == expect_resp,
               ("table write of entry %0d: response %s, expected %s", e, resp_name(xf_resp[1]), resp_name(expect_resp)))
endtask

task automatic table_read(input int copy, input int e, output logic [63:0] value, input int expect_resp = RESP_OKAY);
  if (tb_table_copy != 4'(copy)) reg_write(REG_TABLE_COPY, copy);
  xf_clear();
  xf_add(table_lo(e), 1'b0, 32'h0);
  xf_add(table_hi(rand_below(256)), 1'b0, 32'h0);
  ahb_exec();
  value = {xf_rdata[1], xf_rdata[0]};
  if (expect_resp != RESP_NONE)
    `ARU_CHECK(xf_resp[0] == expect_resp,
               ("table read of entry %0d copy %0d: response %s, expected %s", e, copy, resp_name(xf_resp[0]),
                resp_name(expect_resp)))
  if (expect_resp == RESP_OKAY)
    `ARU_CHECK(xf_resp[1] == RESP_OKAY,
               ("read of the held high word after entry %0d: response %s", e, resp_name(xf_resp[1])))
endtask

task automatic table_expect(input int copy, input int e, input logic [63:0] value, input string what = "");
  logic [63:0] data;
  table_read(copy, e, data);
  if (xf_resp[0] == RESP_OKAY)
    `ARU_CHECK(data === value, ("entry %0d of copy %0d %s: %h, expected %h", e, copy, what, data, value))
endtask

logic [63:0] table_image [0:255];

// Loads all 256 entries while table_ready is 0, so no lookup can meet them.
task automatic table_load_all();
  int errors;
  xf_clear();
  for (int e = 0; e < 256; e++) begin
    xf_add(table_lo(e), 1'b1, table_image[e][31:0]);
    xf_add(table_hi(e), 1'b1, table_image[e][63:32]);
  end
  ahb_exec();
  errors = 0;
  for (int i = 0; i < xf_count; i++)
    if (xf_resp[i] != RESP_OKAY) errors++;
  `ARU_CHECK(errors == 0, ("table load: %0d of %0d writes did not end with OKAY", errors, xf_count))
  for (int e = 0; e < 256; e++) pred_table[e] = table_image[e];
endtask

// Polls STATUS until the fabric side sees the core out of reset.
task automatic wait_core_running(input int limit = 100);
  logic [31:0] data;
  int polls;
  polls = 0;
  do begin
    reg_read(REG_STATUS, data);
    polls++;
  end while (data !== 32'h0 && polls < limit);
  `ARU_CHECK(data === 32'h0, ("STATUS still %h after %0d reads", data, polls))
endtask

// Sets table_ready and waits until every lane is ready.
task automatic lanes_open(input int limit = 40);
  int waited;
  reg_write(REG_CONTROL, 32'h1);
  waited = 0;
  @(negedge core_clk);
  while (hdr_ready !== 16'hffff && waited < limit) begin
    @(negedge core_clk);
    waited++;
  end
  `ARU_CHECK(hdr_ready === 16'hffff, ("hdr_ready %h %0d cycles after table_ready was set", hdr_ready, waited))
endtask
