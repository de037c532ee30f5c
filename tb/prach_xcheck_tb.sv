module prach_xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHECKED_CYCLES = 80000;
  localparam int BINS = 839;
  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  always #0.49ns clk = ~clk;

  initial begin
    #0.37ns;
    forever #1.25ns hclk = ~hclk;
  end

  // PORTS
  // Every input is known from time zero, so that an unknown output can only come from the design
  logic [3:0] fft_valid = '0;
  logic [3:0] fft_ready;
  logic [3:0] fft_first = '0;
  logic [3:0][1:0] fft_occasion = '0;
  logic [3:0][31:0] fft_data = '0;
  logic rpt_valid;
  logic rpt_ready = 1'b0;
  logic [63:0] rpt_data;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = IDLE;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic [43:0] scan_out;

  prach_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .fft0_valid     (fft_valid[0]),
    .fft0_ready     (fft_ready[0]),
    .fft0_first     (fft_first[0]),
    .fft0_occasion  (fft_occasion[0]),
    .fft0_data      (fft_data[0]),
    .fft1_valid     (fft_valid[1]),
    .fft1_ready     (fft_ready[1]),
    .fft1_first     (fft_first[1]),
    .fft1_occasion  (fft_occasion[1]),
    .fft1_data      (fft_data[1]),
    .fft2_valid     (fft_valid[2]),
    .fft2_ready     (fft_ready[2]),
    .fft2_first     (fft_first[2]),
    .fft2_occasion  (fft_occasion[2]),
    .fft2_data      (fft_data[2]),
    .fft3_valid     (fft_valid[3]),
    .fft3_ready     (fft_ready[3]),
    .fft3_first     (fft_first[3]),
    .fft3_occasion  (fft_occasion[3]),
    .fft3_data      (fft_data[3]),
    .rpt_valid      (rpt_valid),
    .rpt_ready      (rpt_ready),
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
    .scan_in        (44'b0),
    .scan_out       (scan_out)
  );

  // RESET SEQUENCE
  // hresetn is released on hclk first, rst_n later and off the clock edge, as the system may do
  logic checking = 1'b0;

  initial begin
    repeat (8) @(posedge hclk);
    #0.1ns hresetn = 1'b1;
    repeat (20) @(posedge clk);
    #0.23ns rst_n = 1'b1;
    @(posedge clk);
    checking = 1'b1;
  end

  // SPECTRUM SOURCES
  // Two occasions of four streams on every port, offered with gaps. The first occasion after a reset only
  // aligns the ports, so the second is the one processed.
  int beat [4];
  int stream [4];

  initial begin
    for (int port = 0; port < 4; port++) begin
      beat[port] = 0;
      stream[port] = 0;
    end
  end

  always @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      if (fft_valid[port] && fft_ready[port]) begin
        beat[port] = beat[port] + 1;
        if (beat[port] == BINS) begin
          beat[port] = 0;
          stream[port] = stream[port] + 1;
        end
      end
    end
    #0.05ns;
    for (int port = 0; port < 4; port++) begin
      if (!fft_valid[port] || fft_ready[port]) begin
        fft_valid[port] = checking && stream[port] < 8 && ($urandom % 4 != 0);
        fft_first[port] = beat[port] == 0;
        fft_occasion[port] = 2'(stream[port] / 4);
        fft_data[port] = $urandom;
      end
    end
    rpt_ready = ($urandom % 3) != 0;
  end

  // AHB-LITE MASTER
  // Single transfers with idle cycles between them: configuration of one root, a commit, then status polls
  typedef struct packed {
    logic        write;
    logic [11:0] address;
    logic [31:0] data;
  } transfer_t;

  transfer_t transfers [$];
  transfer_t data_phase;
  bit data_pending = 0;
  int gap = 0;

  initial begin
    transfers.push_back('{1'b0, 12'h000, 32'h0});
    transfers.push_back('{1'b1, 12'h010, 32'h0010_0001});
    transfers.push_back('{1'b1, 12'h014, 32'h0003_0040});
    transfers.push_back('{1'b1, 12'h100, 32'h0346_0001});
    transfers.push_back('{1'b1, 12'h104, 32'h0000_0040});
    transfers.push_back('{1'b0, 12'h010, 32'h0});
    transfers.push_back('{1'b1, 12'h008, 32'h0000_0001});
    transfers.push_back('{1'b1, 12'h008, 32'h0000_0001});
    for (int poll = 0; poll < 40; poll++) begin
      transfers.push_back('{1'b0, (poll % 2) ? 12'h018 : 12'h00C, 32'h0});
    end
    transfers.push_back('{1'b0, 12'h7FC, 32'h0});
  end

  always @(posedge hclk) begin
    if (hresetn && ahb_hreadyout) begin
      #0.05ns;
      if (data_pending) begin
        ahb_hwdata = data_phase.data;
      end
      data_pending = 0;
      if (transfers.size() != 0 && gap == 0) begin
        data_phase = transfers.pop_front();
        data_pending = 1;
        ahb_hsel = 1'b1;
        ahb_htrans = NONSEQ;
        ahb_hwrite = data_phase.write;
        ahb_haddr = data_phase.address;
        gap = $urandom % 4;
      end else begin
        ahb_hsel = 1'b0;
        ahb_htrans = IDLE;
        ahb_hwrite = 1'b0;
        if (gap > 0) begin
          gap = gap - 1;
        end
      end
    end
  end

  // CHECKS
  int beats = 0;
  int reports = 0;
  int clk_cycles = 0;
  int hclk_cycles = 0;
  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("%s", text);
    end
  endfunction

  function automatic void report(string side, int cycle, string text);
    fail($sformatf("unknown %s output in %s cycle %0d after reset: %s", side, side, cycle, text));
  endfunction

  always @(posedge clk) begin
    if (checking) begin
      clk_cycles++;
      beats += $countones(fft_valid & fft_ready);
      reports += rpt_valid && rpt_ready;
      if ($isunknown(fft_ready)) report("clk", clk_cycles, $sformatf("fft_ready %b", fft_ready));
      if ($isunknown(rpt_valid)) report("clk", clk_cycles, $sformatf("rpt_valid %b", rpt_valid));
      if ($isunknown(rpt_data)) report("clk", clk_cycles, $sformatf("rpt_data %h", rpt_data));
    end
  end

  always @(posedge hclk) begin
    if (hresetn) begin
      hclk_cycles++;
      if ($isunknown(ahb_hreadyout)) report("hclk", hclk_cycles, $sformatf("ahb_hreadyout %b", ahb_hreadyout));
      if ($isunknown(ahb_hresp)) report("hclk", hclk_cycles, $sformatf("ahb_hresp %b", ahb_hresp));
      if ($isunknown(ahb_hrdata)) report("hclk", hclk_cycles, $sformatf("ahb_hrdata %h", ahb_hrdata));
    end
  end

  // VERDICT
  initial begin
    wait (checking);
    repeat (CHECKED_CYCLES) @(posedge clk);
    if (transfers.size() != 0) begin
      fail($sformatf("%0d AHB transfers never went out", transfers.size()));
    end
    if (stream[0] == 0 && beat[0] == 0) begin
      fail("no spectrum beat was taken");
    end
    if (errors != 0) begin
      $error("XCHECK FAIL: %0d errors in %0d clk and %0d hclk cycles after reset", errors, clk_cycles, hclk_cycles);
    end else begin
      $display("XCHECK PASS: no unknown output in %0d clk and %0d hclk cycles after reset (%0d beats, %0d reports)",
               clk_cycles, hclk_cycles, beats, reports);
    end
    $finish;
  end

endmodule
