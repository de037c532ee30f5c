// Bench for the cases added after release 2.0, played through the top with every report checked.
module prach_cases_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // REGISTER MAP
  localparam logic [11:0] COMMIT = 12'h008;
  localparam logic [11:0] STATUS = 12'h00C;
  localparam logic [11:0] OCCASION = 12'h010;
  localparam int BUSY = 0;
  localparam int CORE_RESET = 1;

  // CYCLE BUDGET
  localparam int BINS = 839;
  localparam int PASSES = 12;
  localparam int PASS_CYCLES = 847;
  localparam longint ROOT_STREAM_CYCLES = PASSES * PASS_CYCLES;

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
  logic [3:0] fft_valid;
  logic [3:0] fft_ready;
  logic [3:0] fft_first;
  logic [3:0][1:0] fft_occasion;
  logic [3:0][31:0] fft_data;
  logic rpt_valid;
  logic rpt_ready;
  logic [63:0] rpt_data;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [43:0] scan_in = '0;
  logic [43:0] scan_out;

  assign ahb_hready = ahb_hreadyout;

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
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  prach_tb_fft_source u_source (
    .clk      (clk),
    .cycle    (cycle),
    .ready    (fft_ready),
    .valid    (fft_valid),
    .first    (fft_first),
    .occasion (fft_occasion),
    .data     (fft_data)
  );

  prach_tb_report_sink u_sink (
    .clk       (clk),
    .cycle     (cycle),
    .rpt_valid (rpt_valid),
    .rpt_data  (rpt_data),
    .rpt_ready (rpt_ready)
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
  bit finishing = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 30) begin
      $display("ERROR %s cycle %0d: %s", test_name, cycle, text);
    end
  endfunction

  task automatic finish_run();
    int total;
    if (finishing) begin
      return;
    end
    finishing = 1;
    if (u_sink.compare && u_sink.expect_next < u_sink.expected.size()) begin
      fail($sformatf("%0d expected reports never came, the first %016x (%s)", u_sink.expected.size() - u_sink.expect_next,
                     u_sink.expected[u_sink.expect_next], u_sink.describe(u_sink.expected[u_sink.expect_next])));
    end
    total = errors + u_sink.errors;
    $display("%s: %0d cycles, %0d reports, %0d errors", test_name, cycle, u_sink.received.size(), total);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // WATCHDOGS
  longint cycle_limit = 400000;
  longint quiet_limit = 120000;
  longint last_progress = 0;

  always @(posedge clk) begin
    if ((fft_valid & fft_ready) != 4'b0 || (rpt_valid && rpt_ready) || rst_n !== 1'b1) begin
      last_progress = cycle;
    end
    if (!finishing && cycle - last_progress > quiet_limit) begin
      fail($sformatf("watchdog: no beat or report taken for %0d cycles (ports ready %b, rpt_valid %b)",
                     quiet_limit, fft_ready, rpt_valid));
      finish_run();
    end
    if (!finishing && cycle > cycle_limit) begin
      fail($sformatf("watchdog: run exceeded %0d cycles", cycle_limit));
      finish_run();
    end
  end

  // OUTPUT RULES
  bit clk_armed = 0;
  logic previous_valid = 1'b0;
  logic previous_ready = 1'b0;
  logic [63:0] previous_data = '0;

  always @(posedge clk) begin
    if (clk_armed) begin
      if ($isunknown({fft_ready, rpt_valid, rpt_data, scan_out})) begin
        fail($sformatf("unknown output: fft ready %b rpt_valid %b rpt_data %h", fft_ready, rpt_valid, rpt_data));
      end
      if (previous_valid === 1'b1 && previous_ready !== 1'b1 && (rpt_valid !== 1'b1 || rpt_data !== previous_data)) begin
        fail($sformatf("report %016x withdrawn or changed before it was taken", previous_data));
      end
    end
    previous_valid = rpt_valid;
    previous_ready = rpt_ready;
    previous_data = rpt_data;
  end

  // AHB ACCESS
  function automatic void check_responses(string what);
    for (int i = 0; i < u_ahb.count; i++) begin
      if (u_ahb.slot_waits[i] != 0 || u_ahb.slot_resp[i] !== 1'b0) begin
        fail($sformatf("%s: transfer %0d to %03x got %0d wait cycles and hresp %b", what, i, u_ahb.slot_address[i],
                       u_ahb.slot_waits[i], u_ahb.slot_resp[i]));
      end
    end
  endfunction

  task automatic ahb_write(logic [11:0] address, logic [31:0] value);
    u_ahb.clear();
    u_ahb.add(1, address, value);
    u_ahb.run();
    check_responses($sformatf("write %03x", address));
  endtask

  task automatic ahb_write_many(logic [11:0] addresses [$], logic [31:0] values [$]);
    int i;
    i = 0;
    while (i < addresses.size()) begin
      u_ahb.clear();
      for (int k = 0; k < 8 && i < addresses.size(); k++) begin
        u_ahb.add(1, addresses[i], values[i]);
        i++;
      end
      u_ahb.run();
      check_responses("configuration writes");
    end
  endtask

  task automatic wait_status(int field, logic value, int limit, string what);
    logic [31:0] status;
    for (int i = 0; i < limit; i++) begin
      u_ahb.clear();
      u_ahb.add(0, STATUS, 32'h0);
      u_ahb.run();
      check_responses("read STATUS");
      status = u_ahb.slot_rdata[0];
      if (status[field] === value) begin
        return;
      end
    end
    fail($sformatf("%s: STATUS bit %0d not %b after %0d reads (STATUS %08x)", what, field, value, limit, status));
  endtask

  task automatic wait_core_started(string what);
    wait_status(CORE_RESET, 1'b0, 4000, what);
    wait_status(BUSY, 1'b0, 4000, what);
  endtask

  task automatic commit_and_wait(string what);
    wait_status(BUSY, 1'b0, 4000, what);
    ahb_write(COMMIT, 32'h1);
    wait_status(BUSY, 1'b0, 4000, what);
  endtask

  // RESET
  task automatic power_on_reset();
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (24) @(posedge clk);
    @(posedge hclk);
    #0.05ns;
    hresetn = 1'b1;
    @(posedge clk);
    #(clk_period_ns * 0.3ns);
    rst_n = 1'b1;
    clk_armed = 1;
    u_sink.armed = 1;
  endtask

  // CASE FILES
  int block_count = 0;
  int block_of [$];
  bit commit_of [$];
  logic [11:0] address_of [$];
  logic [31:0] value_of [$];
  int block_roots [64];

  task automatic load_case(string name);
    string path;
    string line;
    int descriptor;
    int block;
    logic [11:0] address;
    logic [31:0] value;
    path = {"tests/cases/", name, "/"};
    for (int p = 0; p < 4; p++) begin
      if (!u_source.load(p, $sformatf("%sfft%0d.hex", path, p))) begin
        fail($sformatf("case file %sfft%0d.hex is missing or empty", path, p));
        finish_run();
      end
    end
    if (!u_sink.load({path, "expect.hex"})) begin
      fail($sformatf("case file %sexpect.hex is missing or empty", path));
      finish_run();
    end
    descriptor = $fopen({path, "config.txt"}, "r");
    if (descriptor == 0) begin
      fail($sformatf("case file %sconfig.txt is missing", path));
      finish_run();
    end
    block = 0;
    for (int k = 0; k < 64; k++) begin
      block_roots[k] = -1;
    end
    while (!$feof(descriptor)) begin
      line = "";
      void'($fgets(line, descriptor));
      if (line.len() >= 6 && line.substr(0, 5) == "commit") begin
        block_of.push_back(block);
        commit_of.push_back(1);
        address_of.push_back(12'h0);
        value_of.push_back(32'h0);
      end else if (line.len() >= 8 && line.substr(0, 7) == "occasion") begin
        void'($sscanf(line, "occasion %d", block));
        if (block + 1 > block_count) begin
          block_count = block + 1;
        end
      end else if ($sscanf(line, "%h %h", address, value) == 2) begin
        block_of.push_back(block);
        commit_of.push_back(0);
        address_of.push_back(address);
        value_of.push_back(value);
        if (address == OCCASION) begin
          block_roots[block] = (value[3:0] > 8) ? 8 : int'(value[3:0]);
        end
      end
    end
    $fclose(descriptor);
    if (block_count == 0) begin
      fail({path, "config.txt holds no occasion"});
      finish_run();
    end
    $display("%s: case %s, %0d occasions, %0d beats a port, %0d reports", test_name, name,
             u_sink.expected_occasions(), u_source.count[0], u_sink.expected.size());
  endtask

  task automatic apply_block(int block);
    logic [11:0] addresses [$];
    logic [31:0] values [$];
    for (int i = 0; i < block_of.size(); i++) begin
      if (block_of[i] == block) begin
        if (commit_of[i]) begin
          ahb_write_many(addresses, values);
          addresses.delete();
          values.delete();
          commit_and_wait($sformatf("commit of occasion %0d", block));
        end else begin
          addresses.push_back(address_of[i]);
          values.push_back(value_of[i]);
        end
      end
    end
    ahb_write_many(addresses, values);
  endtask

  // Block k+1 is written once port 0 has taken stream 2 of occasion k (file occasion k+1), as in the
  // released bench.
  task automatic follow_blocks();
    for (int k = 1; k < block_count; k++) begin
      int first_beat;
      first_beat = u_source.position_of(0, k, 2);
      if (first_beat < 0) begin
        return;
      end
      while (u_source.position[0] < first_beat + BINS) begin
        @(posedge clk);
      end
      apply_block(k);
    end
  endtask

  function automatic longint case_estimate();
    longint total;
    total = 20000;
    for (int k = 0; k < block_count; k++) begin
      total += 4 * longint'((block_roots[k] < 0) ? 1 : block_roots[k]) * ROOT_STREAM_CYCLES + 8000;
    end
    return total;
  endfunction

  // SOURCES
  task automatic start_case(int ready_percent);
    u_sink.compare = 1;
    u_sink.ready_percent = ready_percent;
    power_on_reset();
    wait_core_started("start");
    apply_block(0);
    fork
      follow_blocks();
    join_none
  endtask

  // Ports stop at the first beat of a file occasion, or run to the end with -1.
  function automatic void sources_stop_at(int file_occasion, int gap);
    for (int p = 0; p < 4; p++) begin
      u_source.gap_percent[p] = gap;
      u_source.stop_at[p] = (file_occasion < 0) ? u_source.count[p] : u_source.position_of(p, file_occasion, 0);
      u_source.running[p] = 1;
    end
  endfunction

  task automatic wait_all_reports();
    while (!u_sink.all_received()) begin
      @(posedge clk);
    end
    repeat (3000) @(posedge clk);
    for (int p = 0; p < 4; p++) begin
      if (!u_source.done(p)) begin
        fail($sformatf("port %0d left beats untaken: at %0d of %0d", p, u_source.position[p], u_source.count[p]));
      end
    end
  endtask

  // RUNS
  // FRACTION 4 on a root whose largest metric has an odd exponent. Two zones without a preamble pass
  // THRESHOLD and their edge tests but stay within a factor of two below the scaled root peak, so the
  // bit-exact reports show whether the root peak keeps every bit.
  task automatic test_floor();
    load_case("floor");
    cycle_limit = case_estimate() * 3 / 2;
    quiet_limit = 4 * ROOT_STREAM_CYCLES + 30000;
    start_case(100);
    sources_stop_at(-1, 0);
    wait_all_reports();
  endtask

  // Root 0's paired metrics at delays 12 and 13 are equal and the best of zones 0 and 1. The tie goes to
  // delay 13, so zone 1 reports and zone 0 does not.
  task automatic test_edge_tie();
    load_case("edge_tie");
    cycle_limit = case_estimate() * 3 / 2;
    quiet_limit = 4 * ROOT_STREAM_CYCLES + 30000;
    start_case(100);
    sources_stop_at(-1, 0);
    wait_all_reports();
  endtask

  // Root 0's preamble sits on delay 155, the last delay of zone 11, the last zone. Its paired metrics at
  // delays 155 and 156 are equal, and delay 156 lies in no zone, so the tie passes and zone 11 reports at
  // timing 12.
  task automatic test_last_zone_tie();
    load_case("last_zone_tie");
    cycle_limit = case_estimate() * 3 / 2;
    quiet_limit = 4 * ROOT_STREAM_CYCLES + 30000;
    start_case(100);
    sources_stop_at(-1, 0);
    wait_all_reports();
  endtask

  // MAIN
  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) begin
      test = "";
    end
    test_name = test;
    u_sink.run_name = test;
    case (test)
      "floor": test_floor();
      "edge_tie": test_edge_tie();
      "last_zone_tie": test_last_zone_tie();
      default: fail($sformatf("unknown test '%s'", test));
    endcase
    finish_run();
  end

endmodule
