module prach_idle_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // REGISTER MAP
  localparam logic [11:0] COMMIT = 12'h008;
  localparam logic [11:0] STATUS = 12'h00C;
  localparam logic [11:0] OCCASION = 12'h010;
  localparam logic [11:0] DETECT = 12'h014;
  localparam logic [11:0] ROOT_A = 12'h100;
  localparam logic [11:0] ROOT_B = 12'h104;
  localparam int BUSY = 0;
  localparam int CORE_RESET = 1;

  // IDLE WINDOW
  localparam int SETTLE_CYCLES = 2000;
  localparam int IDLE_CYCLES = 20000;

  // CLOCKS AND RESETS
  real clk_period_ns;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  longint cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 0.98;
    end
    forever #(clk_period_ns * 0.5ns) clk = ~clk;
  end

  initial begin
    #0.37ns;
    forever #1.25ns hclk = ~hclk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // PORTS
  // The spectrum ports carry no beat and the report port is always ready, so nothing can start an occasion.
  logic [3:0] fft_ready;
  logic rpt_valid;
  logic [63:0] rpt_data;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic [43:0] scan_out;

  prach_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .fft0_valid     (1'b0),
    .fft0_ready     (fft_ready[0]),
    .fft0_first     (1'b0),
    .fft0_occasion  (2'd0),
    .fft0_data      (32'd0),
    .fft1_valid     (1'b0),
    .fft1_ready     (fft_ready[1]),
    .fft1_first     (1'b0),
    .fft1_occasion  (2'd0),
    .fft1_data      (32'd0),
    .fft2_valid     (1'b0),
    .fft2_ready     (fft_ready[2]),
    .fft2_first     (1'b0),
    .fft2_occasion  (2'd0),
    .fft2_data      (32'd0),
    .fft3_valid     (1'b0),
    .fft3_ready     (fft_ready[3]),
    .fft3_first     (1'b0),
    .fft3_occasion  (2'd0),
    .fft3_data      (32'd0),
    .rpt_valid      (rpt_valid),
    .rpt_ready      (1'b1),
    .rpt_data       (rpt_data),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hreadyout),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (44'd0),
    .scan_out       (scan_out)
  );

  prach_tb_ahb_master u_ahb (
    .hclk      (hclk),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hreadyout (ahb_hreadyout),
    .hrdata    (ahb_hrdata),
    .hresp     (ahb_hresp)
  );

  // VERDICT
  string test_name = "";
  int errors = 0;
  bit in_window = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 30) begin
      $display("ERROR %s cycle %0d: %s", test_name, cycle, text);
    end
  endfunction

  task automatic finish_run();
    $display("%s: %0d cycles, %0d errors", test_name, cycle, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // WATCHDOG
  always @(posedge clk) begin
    if (cycle > 4 * (SETTLE_CYCLES + IDLE_CYCLES) + 40000) begin
      fail("watchdog: run exceeded its cycle budget");
      finish_run();
    end
  end

  // IDLE RULES
  always @(posedge clk) begin
    if (in_window) begin
      if ($isunknown({fft_ready, rpt_valid, rpt_data})) begin
        fail($sformatf("unknown output: fft ready %b rpt_valid %b rpt_data %h", fft_ready, rpt_valid, rpt_data));
      end
      if (rpt_valid !== 1'b0) begin
        fail($sformatf("report %016x offered in the idle window", rpt_data));
      end
      if (scan_out !== 44'b0) begin
        fail($sformatf("scan_out %h in functional mode", scan_out));
      end
    end
  end

  // AHB ACCESS
  task automatic check_responses(string what);
    for (int i = 0; i < u_ahb.count; i++) begin
      if (u_ahb.slot_waits[i] != 0 || u_ahb.slot_resp[i] !== 1'b0) begin
        fail($sformatf("%s: transfer %0d to %03x got %0d wait cycles and hresp %b", what, i, u_ahb.slot_address[i],
                       u_ahb.slot_waits[i], u_ahb.slot_resp[i]));
      end
    end
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] value);
    u_ahb.clear();
    u_ahb.add(1, address, value);
    u_ahb.run();
    check_responses($sformatf("write %03x", address));
  endtask

  task automatic wait_status(int field, logic value, string what);
    logic [31:0] status;
    for (int i = 0; i < 4000; i++) begin
      u_ahb.clear();
      u_ahb.add(0, STATUS, 32'h0);
      u_ahb.run();
      status = u_ahb.slot_rdata[0];
      if (status[field] === value) begin
        return;
      end
    end
    fail($sformatf("%s: STATUS bit %0d not %b (STATUS %08x)", what, field, value, status));
    finish_run();
  endtask

  // CONFIGURATION
  // The workload case's single occasion: eight roots, each with its u, c, du and zone word.
  task automatic configure();
    logic [31:0] roots_a [8] = '{32'h02ae0131, 32'h00970218, 32'h02d200e9, 32'h023a0219,
                                 32'h0114011e, 32'h023b0217, 32'h022f022f, 32'h00780256};
    logic [31:0] roots_b [8] = '{32'h00000008, 32'h00000808, 32'h00001008, 32'h00001808,
                                 32'h00002008, 32'h00002808, 32'h00003008, 32'h00003808};
    ahb_write(OCCASION, 32'h00140008);
    ahb_write(DETECT, 32'h0003575c);
    for (int r = 0; r < 8; r++) begin
      ahb_write(ROOT_A + 12'(8 * r), roots_a[r]);
      ahb_write(ROOT_B + 12'(8 * r), roots_b[r]);
    end
    wait_status(BUSY, 1'b0, "before commit");
    ahb_write(COMMIT, 32'h1);
    wait_status(BUSY, 1'b0, "after commit");
  endtask

  // RUNS
  task automatic test_idle();
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (24) @(posedge clk);
    @(posedge hclk);
    #0.05ns;
    hresetn = 1'b1;
    @(posedge clk);
    #(clk_period_ns * 0.3ns);
    rst_n = 1'b1;

    wait_status(CORE_RESET, 1'b0, "core out of reset");
    configure();
    repeat (SETTLE_CYCLES) @(posedge clk);

    in_window = 1;
    $display("FIGURE idle_from_ns %0.3f", $realtime);
    repeat (IDLE_CYCLES) @(posedge clk);
    $display("FIGURE idle_to_ns %0.3f", $realtime);
    $display("FIGURE idle_cycles %0d", IDLE_CYCLES);
    in_window = 0;
  endtask

  // MAIN
  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) begin
      test = "";
    end
    test_name = test;
    case (test)
      "idle": test_idle();
      default: fail($sformatf("unknown test '%s'", test));
    endcase
    finish_run();
  end

endmodule
