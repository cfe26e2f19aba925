  // AHB-LITE MASTER
  localparam logic [1:0] IDLE   = 2'd0;
  localparam logic [1:0] BUSY   = 2'd1;
  localparam logic [1:0] NONSEQ = 2'd2;
  localparam logic [1:0] SEQ    = 2'd3;
  localparam logic [2:0] SINGLE = 3'd0;
  localparam logic [2:0] INCR   = 3'd1;
  localparam bit OKAY  = 1'b0;
  localparam bit ERROR = 1'b1;

  localparam logic [15:0] REG_ID          = 16'h0000;
  localparam logic [15:0] REG_AHB_STATUS  = 16'h0004;
  localparam logic [15:0] REG_CTRL        = 16'h0010;
  localparam logic [15:0] REG_LANE_STATUS = 16'h0014;
  localparam logic [15:0] REG_FRAMES_IN   = 16'h0020;
  localparam logic [15:0] ROUTE_BASE      = 16'h1000;
  localparam logic [15:0] DESC_BASE       = 16'h4000;
  localparam logic [15:0] IMAGE_BASE      = 16'h8000;

  // ID fields of release 1.3
  localparam logic [15:0] ID_DESIGN_CODE    = 16'h5347;
  localparam logic [7:0]  ID_BASE_REVISION  = 8'h07;
  localparam logic [7:0]  ID_METAL_REVISION = 8'h00;

  localparam int XMAX = 48;
  localparam int AHB_WAIT_LIMIT = 400;

  // transfer list of one ahb_go call
  logic        xf_write [XMAX];
  logic        xf_select[XMAX];
  logic [15:0] xf_addr  [XMAX];
  logic [31:0] xf_wdata [XMAX];
  logic [2:0]  xf_size  [XMAX];
  logic [1:0]  xf_trans [XMAX];
  logic [2:0]  xf_burst [XMAX];
  logic [31:0] xf_rdata [XMAX];
  logic        xf_resp  [XMAX];
  logic        xf_done  [XMAX];
  longint      xf_taken [XMAX];
  longint      xf_ended [XMAX];
  longint      xf_ended_core [XMAX];     // core_clk edges before the completing hclk edge
  int          xf_count = 0;
  int          xf_gap = 0;

  // set when a CTRL write of enable starts, so ing_ready may rise from then on
  bit ing_allowed = 1'b0;
  int ready_grace = 0;

  task automatic xf_clear();
    xf_count = 0;
  endtask

  task automatic xf_push(input bit write, input logic [15:0] addr, input logic [31:0] wdata = 32'h0,
                         input logic [1:0] trans = NONSEQ, input logic [2:0] size = 3'd2,
                         input logic [2:0] burst = SINGLE, input bit select = 1'b1);
    if (xf_count == XMAX) fail("transfer list full");
    xf_write[xf_count]  = write;
    xf_select[xf_count] = select;
    xf_addr[xf_count]   = addr;
    xf_wdata[xf_count]  = wdata;
    xf_size[xf_count]   = size;
    xf_trans[xf_count]  = trans;
    xf_burst[xf_count]  = burst;
    xf_count++;
  endtask

  task automatic ahb_drive_idle();
    ahb_hsel   = chance(20);
    ahb_htrans = IDLE;
    ahb_hwrite = chance(50);
    ahb_haddr  = 16'(random32());
    ahb_hsize  = 3'(random32());
    ahb_hburst = 3'(random32());
  endtask

  task automatic ahb_present(input int index);
    ahb_hsel   = xf_select[index];
    ahb_htrans = xf_trans[index];
    ahb_haddr  = xf_addr[index];
    ahb_hwrite = xf_write[index];
    ahb_hsize  = xf_size[index];
    ahb_hburst = xf_burst[index];
    ahb_hprot  = 4'(random32());
  endtask

  // Runs the list, pipelined when xf_gap is 0, and checks the response protocol on the way.
  // Signals change on the falling edge, where the slave's outputs already show what the next
  // rising edge will sample. An AHB reset abandons the list.
  task automatic ahb_go(output bit aborted);
    int  next = 0;
    int  address_index = -1;
    int  data_index = -1;
    int  waits = 0;
    int  idle_left = 0;
    bit  error_first = 1'b0;
    bit  zero_wait = 1'b0;
    aborted = 1'b0;
    for (int i = 0; i < xf_count; i++) xf_done[i] = 1'b0;
    while (next < xf_count || address_index >= 0 || data_index >= 0) begin
      @(negedge hclk);
      if (!ahb_hresetn) begin
        ahb_drive_idle();
        aborted = 1'b1;
        return;
      end

      // data phase
      if (data_index >= 0) begin
        if (xf_write[data_index]) ahb_hwdata = xf_wdata[data_index];
        if (!ahb_hreadyout) begin
          if (zero_wait) fail("wait state on an IDLE or BUSY transfer");
          if (ahb_hresp) begin
            if (error_first) fail("ERROR response holds HREADYOUT low for two cycles");
            error_first = 1'b1;
          end else if (error_first) begin
            fail("ERROR response withdrawn");
          end
          waits++;
          if (waits > AHB_WAIT_LIMIT)
            fail($sformatf("AHB transfer at %04h does not complete", xf_addr[data_index]));
        end else begin
          if (ahb_hresp && !error_first) fail("ERROR response of one cycle");
          if (!ahb_hresp && error_first) fail("ERROR response completes as OKAY");
          if (zero_wait && ahb_hresp) fail("ERROR on an IDLE or BUSY transfer");
          xf_rdata[data_index] = ahb_hrdata;
          xf_resp[data_index]  = ahb_hresp;
          xf_done[data_index]  = 1'b1;
          xf_ended[data_index] = hclk_cycles + 1;
          xf_ended_core[data_index] = core_cycles;
          data_index  = -1;
          error_first = 1'b0;
          waits       = 0;
          idle_left   = xf_gap;
        end
      end else if (!ahb_hreadyout || ahb_hresp) begin
        fail("AHB slave busy or in error with no transfer in its data phase");
      end

      // address phase
      if (address_index < 0) begin
        if (next < xf_count && data_index < 0 && idle_left > 0) begin
          idle_left--;
          ahb_drive_idle();
        end else if (next < xf_count && (data_index < 0 || xf_gap == 0)) begin
          ahb_present(next);
          address_index = next;
          next++;
        end else begin
          ahb_drive_idle();
        end
      end
      if (address_index >= 0 && ahb_hready) begin
        xf_taken[address_index] = hclk_cycles + 1;
        if (!xf_select[address_index]) begin
          xf_resp[address_index] = OKAY;
          xf_done[address_index] = 1'b1;
        end else begin
          data_index = address_index;
          zero_wait = xf_trans[address_index] == IDLE || xf_trans[address_index] == BUSY;
        end
        address_index = -1;
      end
    end
  endtask

  task automatic ahb_run();
    bit aborted;
    ahb_go(aborted);
    if (aborted) fail("AHB transfers cut by an unexpected AHB reset");
  endtask

  // SINGLE TRANSFERS

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data, output bit resp);
    xf_clear();
    xf_push(1'b1, addr, data);
    ahb_run();
    resp = xf_resp[0];
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data, output bit resp);
    xf_clear();
    xf_push(1'b0, addr);
    ahb_run();
    data = xf_rdata[0];
    resp = xf_resp[0];
  endtask

  task automatic expect_write(input logic [15:0] addr, input logic [31:0] data, input bit want,
                              input string what);
    bit resp;
    if (addr == REG_CTRL && data[0]) ing_allowed = 1'b1;
    reg_write(addr, data, resp);
    if (resp != want)
      fail($sformatf("%s: write %04h gave %s", what, addr, resp ? "ERROR" : "OKAY"));
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] data, input bit want,
                             input string what);
    logic [31:0] value;
    bit resp;
    reg_read(addr, value, resp);
    if (resp != want)
      fail($sformatf("%s: read %04h gave %s", what, addr, resp ? "ERROR" : "OKAY"));
    if (want == OKAY && value !== data)
      fail($sformatf("%s: read %04h gave %08h, expected %08h", what, addr, value, data));
  endtask

  // ID, field by field
  task automatic check_id(input logic [31:0] value, input string what);
    if (value[31:16] !== ID_DESIGN_CODE)
      fail($sformatf("%s: design_code reads %04h, expected %04h (ID %08h)", what, value[31:16],
                     ID_DESIGN_CODE, value));
    if (value[15:8] !== ID_BASE_REVISION)
      fail($sformatf("%s: base_revision reads %02h, expected %02h (ID %08h)", what, value[15:8],
                     ID_BASE_REVISION, value));
    if (value[7:0] !== ID_METAL_REVISION)
      fail($sformatf("%s: metal_revision reads %02h, expected %02h (ID %08h)", what, value[7:0],
                     ID_METAL_REVISION, value));
  endtask

  task automatic expect_id(input string what);
    logic [31:0] value;
    bit resp;
    reg_read(REG_ID, value, resp);
    if (resp !== OKAY) fail($sformatf("%s: read %04h gave ERROR", what, REG_ID));
    check_id(value, what);
  endtask

  // TABLE WORDS, low half then high half as a two-beat INCR burst

  task automatic push_word_write(input logic [15:0] addr, input logic [63:0] value);
    xf_push(1'b1, addr, value[31:0], NONSEQ, 3'd2, INCR);
    xf_push(1'b1, addr + 16'd4, value[63:32], SEQ, 3'd2, INCR);
  endtask

  task automatic push_word_read(input logic [15:0] addr);
    xf_push(1'b0, addr, 32'h0, NONSEQ, 3'd2, INCR);
    xf_push(1'b0, addr + 16'd4, 32'h0, SEQ, 3'd2, INCR);
  endtask

  task automatic check_all_okay(input string what);
    for (int i = 0; i < xf_count; i++)
      if (xf_resp[i] != OKAY) fail($sformatf("%s: transfer at %04h gave ERROR", what, xf_addr[i]));
  endtask

  task automatic word_write(input logic [15:0] addr, input logic [63:0] value);
    xf_clear();
    push_word_write(addr, value);
    ahb_run();
    check_all_okay("table write");
  endtask

  task automatic word_read(input logic [15:0] addr, output logic [63:0] value);
    xf_clear();
    push_word_read(addr);
    ahb_run();
    check_all_okay("table read");
    value = {xf_rdata[1], xf_rdata[0]};
  endtask

  // The low half makes the access, so its hclk cycles from address phase to completion are returned.
  task automatic timed_word_read(input logic [15:0] addr, output logic [63:0] value, output int cycles);
    word_read(addr, value);
    cycles = int'(xf_ended[0] - xf_taken[0]);
  endtask

  task automatic expect_word(input logic [15:0] addr, input logic [63:0] want, input string what);
    logic [63:0] value;
    word_read(addr, value);
    if (value !== want) fail($sformatf("%s: word %04h reads %016h, expected %016h", what, addr, value, want));
  endtask

  task automatic write_ctrl(input logic [31:0] value);
    expect_write(REG_CTRL, value, OKAY, "CTRL");
    if (!value[0]) begin
      ing_allowed = 1'b0;
      ready_grace = 4;
    end
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    bit resp;
    for (int i = 0; i < 200; i++) begin
      reg_read(REG_AHB_STATUS, status, resp);
      if (resp != OKAY) fail("AHB_STATUS gave ERROR");
      if (status[31:1] != 0) fail($sformatf("AHB_STATUS reads %08h", status));
      if (!status[0]) return;
    end
    fail("core stays in reset after core_rst_n is released");
  endtask

  task automatic wait_core_in_reset();
    logic [31:0] status;
    bit resp;
    for (int i = 0; i < 20; i++) begin
      reg_read(REG_AHB_STATUS, status, resp);
      if (resp != OKAY || status[31:1] != 0) fail($sformatf("AHB_STATUS reads %08h in core reset", status));
      if (status[0]) return;
    end
    fail("AHB_STATUS.core_in_reset stays 0 during core reset");
  endtask
