`timescale 1ns/1ps

module baize_sgw_tb;

  // PORTS
  logic        core_clk    = 1'b0;
  logic        hclk        = 1'b0;
  logic        core_rst_n  = 1'b0;
  logic        ahb_hresetn = 1'b0;
  logic        scan_en     = 1'b0;
  logic        test_mode   = 1'b0;
  logic [15:0] scan_in     = 16'h0;
  wire  [15:0] scan_out;
  logic        ahb_hsel    = 1'b0;
  logic        ahb_hwrite  = 1'b0;
  wire         ahb_hready;
  logic [15:0] ahb_haddr   = 16'h0;
  logic [1:0]  ahb_htrans  = 2'd0;
  logic [2:0]  ahb_hsize   = 3'd2;
  logic [2:0]  ahb_hburst  = 3'd0;
  logic [3:0]  ahb_hprot   = 4'h3;
  logic [31:0] ahb_hwdata  = 32'h0;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  logic        ing_valid   = 1'b0;
  wire         ing_ready;
  logic        ing_first   = 1'b0;
  logic        ing_last    = 1'b0;
  logic [63:0] ing_data    = 64'h0;
  wire         egr_valid;
  logic        egr_ready   = 1'b0;
  wire         egr_first;
  wire         egr_last;
  wire  [63:0] egr_data;

  // A single slave on the bus, so HREADY is its own HREADYOUT unless a test holds it low.
  logic hready_hold = 1'b0;
  assign ahb_hready = ahb_hreadyout & ~hready_hold;

  baize_sgw dut (
    .core_clk      (core_clk),
    .hclk          (hclk),
    .core_rst_n    (core_rst_n),
    .ahb_hresetn   (ahb_hresetn),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .ahb_hsel      (ahb_hsel),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hready    (ahb_hready),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ing_valid     (ing_valid),
    .ing_ready     (ing_ready),
    .ing_first     (ing_first),
    .ing_last      (ing_last),
    .ing_data      (ing_data),
    .egr_valid     (egr_valid),
    .egr_ready     (egr_ready),
    .egr_first     (egr_first),
    .egr_last      (egr_last),
    .egr_data      (egr_data)
  );

  // CLOCKS
  // hclk starts 1.237 ns late. Every core_clk edge then falls on an even picosecond and every
  // hclk edge on an odd one, so the two clocks never share an edge and their phase drifts.
  real core_half_ns = 3.846;
  real hclk_half_ns = 5.0;
  longint core_cycles = 0;
  longint hclk_cycles = 0;

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) core_half_ns = period_ns / 2.0;
    forever begin
      #(core_half_ns) core_clk = 1'b1;
      #(core_half_ns) core_clk = 1'b0;
    end
  end

  initial begin
    real period_ns;
    if ($value$plusargs("hclk_ns=%f", period_ns)) hclk_half_ns = period_ns / 2.0;
    #1.237;
    forever begin
      #(hclk_half_ns) hclk = 1'b1;
      #(hclk_half_ns) hclk = 1'b0;
    end
  end

  always @(posedge core_clk) core_cycles <= core_cycles + 1;
  always @(posedge hclk) hclk_cycles <= hclk_cycles + 1;

  // RUN CONTROL
  string  test_name = "random";
  int     seed = 1;
  longint watchdog_ns = 3_000_000;
  int unsigned random_state = 32'h2545_F491;

  task automatic fail(input string message);
    $display("BENCH FAIL %s (at %0d ns)", message, $time);
    $finish;
  endtask

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(input int percent);
    return (random32() % 100) < percent;
  endfunction

  function automatic int between(input int low, input int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  initial begin
    longint limit_ns;
    #1;
    limit_ns = watchdog_ns;
    #(limit_ns);
    fail($sformatf("watchdog after %0d ns", limit_ns));
  end

  `include "sgw_tb_data.svh"
  `include "sgw_tb_ahb.svh"
  `include "sgw_tb_streams.svh"
  `include "sgw_tb_checks.svh"
  `include "sgw_tb_runs.svh"
  `include "sgw_tb_idle.svh"

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    if (random_state == 0) random_state = 1;
    case (test_name)
      "random":   run_random();
      "workload": run_workload();
      "ahb":      run_ahb();
      "tables":   run_tables();
      "resets":   run_resets();
      "sweep":    run_sweep();
      "banks":    run_banks();
      "idle":     run_idle();
      "core_status": run_core_status();
      default:    fail({"unknown test ", test_name});
    endcase
    $display("BENCH PASS");
    $finish;
  end

endmodule
