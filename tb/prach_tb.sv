module prach_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // REGISTER MAP
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] COMMIT = 12'h008;
  localparam logic [11:0] STATUS = 12'h00C;
  localparam logic [11:0] OCCASION = 12'h010;
  localparam logic [11:0] DETECT = 12'h014;
  localparam logic [11:0] CORE_STATUS = 12'h018;
  localparam logic [11:0] ROOT_A = 12'h100;
  localparam logic [11:0] ROOT_B = 12'h104;
  localparam logic [31:0] ID_VALUE = 32'h5052_4101;
  localparam logic [31:0] OCCASION_MASK = 32'h03FF_010F;
  localparam logic [31:0] DETECT_MASK = 32'h000F_FFFF;
  localparam logic [31:0] ROOT_A_MASK = 32'h03FF_03FF;
  localparam logic [31:0] ROOT_B_MASK = 32'h0000_3F7F;
  localparam int BUSY = 0;
  localparam int CORE_RESET = 1;
  localparam int HELD = 2;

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

  // The fabric clock starts off phase, and 2.5 / 0.98 is no integer, so the edges walk through every phase.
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

  // single subordinate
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
    if ((fft_valid & fft_ready) != 4'b0 || (rpt_valid && rpt_ready)) begin
      last_progress = cycle;
    end
    if (!finishing && quiet_limit > 0 && cycle - last_progress > quiet_limit) begin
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
  bit hclk_armed = 0;
  bit ports_closed = 0;          // set while no port may take a beat
  bit rst_low_before = 0;
  int reset_window = 0;
  logic previous_valid = 1'b0;
  logic previous_ready = 1'b0;
  logic [63:0] previous_data = '0;

  // The port gate closes at the first clk edge after rst_n falls, so from the second edge on no fft or
  // report handshake may complete. rpt_data may take its reset value during a reset and shortly after.
  always @(posedge clk) begin
    if (clk_armed && rst_low_before) begin
      if (fft_ready !== 4'b0) begin
        fail($sformatf("fft ready %b while rst_n is low", fft_ready));
      end
      if (rpt_valid !== 1'b0) begin
        fail("rpt_valid high while rst_n is low");
      end
    end
    if (ports_closed && fft_ready !== 4'b0) begin
      fail($sformatf("fft ready %b before the first configuration transfer after reset", fft_ready));
    end
    if (clk_armed) begin
      if ($isunknown({fft_ready, rpt_valid, rpt_data})) begin
        fail($sformatf("unknown output: fft ready %b rpt_valid %b rpt_data %h", fft_ready, rpt_valid, rpt_data));
      end
      if (scan_out !== 44'b0) begin
        fail($sformatf("scan_out %h in functional mode", scan_out));
      end
      if (reset_window == 0) begin
        if (previous_valid === 1'b1 && previous_ready !== 1'b1 && (rpt_valid !== 1'b1 || rpt_data !== previous_data)) begin
          fail($sformatf("report %016x withdrawn or changed before it was taken", previous_data));
        end
        if (rpt_valid === 1'b0 && rpt_data !== previous_data) begin
          fail($sformatf("rpt_data changed from %016x to %016x while rpt_valid is low", previous_data, rpt_data));
        end
      end
    end
    if (rst_n !== 1'b1 || !clk_armed) begin
      reset_window = 16;
    end else if (reset_window > 0) begin
      reset_window--;
    end
    rst_low_before = (rst_n === 1'b0);
    previous_valid = rpt_valid;
    previous_ready = rpt_ready;
    previous_data = rpt_data;
  end

  // AHB RESPONSES
  // Zero wait states: hreadyout is low only in the first cycle of the two-cycle ERROR response.
  logic previous_hresetn = 1'b0;
  logic previous_hreadyout = 1'b1;
  logic previous_hresp = 1'b0;

  always @(posedge hclk) begin
    if (hclk_armed) begin
      if ($isunknown({ahb_hreadyout, ahb_hresp, ahb_hrdata})) begin
        fail($sformatf("unknown AHB output: hreadyout %b hresp %b hrdata %h", ahb_hreadyout, ahb_hresp, ahb_hrdata));
      end
      if (hresetn === 1'b1 && previous_hresetn === 1'b1) begin
        if (ahb_hreadyout === 1'b0 && ahb_hresp !== 1'b1) begin
          fail("hreadyout low without an ERROR response");
        end
        if (ahb_hreadyout === 1'b1 && ahb_hresp === 1'b1 && !(previous_hreadyout === 1'b0 && previous_hresp === 1'b1)) begin
          fail("ERROR response without its first cycle");
        end
        if (previous_hreadyout === 1'b0 && previous_hresp === 1'b1 && !(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b1)) begin
          fail("ERROR response not completed in its second cycle");
        end
      end
    end
    previous_hresetn = hresetn;
    previous_hreadyout = ahb_hreadyout;
    previous_hresp = ahb_hresp;
  end

  // READY RISES
  // Port 0's ready rises when a bank frees, so the spacing of rises after a stall shows the stream time.
  longint ready_rise [$];
  int ready_low_cycles = 0;

  always @(posedge clk) begin
    if (fft_ready[0] === 1'b1) begin
      if (ready_low_cycles >= 64) begin
        ready_rise.push_back(cycle);
      end
      ready_low_cycles = 0;
    end else begin
      ready_low_cycles++;
    end
  end

  // AHB ACCESS
  function automatic bit response_ok(int slot, bit error_expected);
    if (error_expected) begin
      return u_ahb.slot_waits[slot] == 1 && u_ahb.slot_wait_error[slot] && u_ahb.slot_resp[slot] === 1'b1;
    end
    return u_ahb.slot_waits[slot] == 0 && u_ahb.slot_resp[slot] === 1'b0;
  endfunction

  function automatic void check_responses(string what, int error_slot = -1);
    for (int i = 0; i < u_ahb.count; i++) begin
      if (!response_ok(i, i == error_slot)) begin
        fail($sformatf("%s: transfer %0d to %03x got %0d wait cycles and hresp %b, expected %s", what, i,
                       u_ahb.slot_address[i], u_ahb.slot_waits[i], u_ahb.slot_resp[i],
                       (i == error_slot) ? "the two-cycle ERROR" : "OKAY with no wait"));
      end
    end
  endfunction

  task automatic ahb_write(logic [11:0] address, logic [31:0] value);
    u_ahb.clear();
    u_ahb.add(1, address, value);
    u_ahb.run();
    check_responses($sformatf("write %03x", address));
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] value);
    u_ahb.clear();
    u_ahb.add(0, address, 32'h0);
    u_ahb.run();
    check_responses($sformatf("read %03x", address));
    value = u_ahb.slot_rdata[0];
  endtask

  task automatic read_expect(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    ahb_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s: register %03x read %08x, expected %08x", what, address, value, expected));
    end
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

  task automatic read_status(output logic [31:0] status);
    ahb_read(STATUS, status);
  endtask

  task automatic wait_status(int field, logic value, int limit, string what);
    logic [31:0] status;
    for (int i = 0; i < limit; i++) begin
      read_status(status);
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

  task automatic check_core_status(int occasions, int short_count, int long_count, int mixed_count);
    logic [31:0] value;
    logic [31:0] expected;
    // CORE_STATUS is refreshed every few hundred nanoseconds.
    repeat (2000) @(posedge clk);
    ahb_read(CORE_STATUS, value);
    expected = {11'b0, 1'b1, 4'(mixed_count), 4'(long_count), 4'(short_count), 8'(occasions)};
    if (value !== expected) begin
      fail($sformatf("CORE_STATUS %08x, expected %08x (occasions %0d short %0d long %0d mixed %0d aligned 1)",
                     value, expected, occasions, short_count, long_count, mixed_count));
    end
  endtask

  // RESETS
  task automatic power_on_reset();
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (24) @(posedge clk);
    @(posedge hclk);
    #0.05ns;
    hresetn = 1'b1;
    hclk_armed = 1;
    @(posedge clk);
    #(clk_period_ns * 0.3ns);
    rst_n = 1'b1;
    clk_armed = 1;
    u_sink.armed = 1;
  endtask

  // hresetn changes 50 ps after hclk edges, as the system releases it on hclk. The caller is left just
  // past an edge, so an access started at once falls in the first cycle after the rise.
  task automatic pulse_hresetn(int cycles, bit now = 0);
    if (!now) begin
      @(posedge hclk);
    end
    #0.05ns;
    hresetn = 1'b0;
    repeat (cycles) @(posedge hclk);
    #0.05ns;
    hresetn = 1'b1;
  endtask

  // rst_n falls between edges, as an asynchronous reset does. With on_hclk it rises just after an hclk
  // edge, so that an access started at once is sampled in the first hclk cycle after the rise.
  task automatic assert_rst_n();
    @(posedge clk);
    #(clk_period_ns * 0.4ns);
    rst_n = 1'b0;
  endtask

  task automatic release_rst_n(int cycles, bit on_hclk = 0);
    repeat (cycles) @(posedge clk);
    if (on_hclk) begin
      @(posedge hclk);
      #0.4ns;
    end else begin
      #(clk_period_ns * 0.6ns);
    end
    rst_n = 1'b1;
  endtask

  task automatic pulse_rst_n(int cycles, bit on_hclk = 0);
    assert_rst_n();
    release_rst_n(cycles, on_hclk);
  endtask

  // CASE FILES
  string case_path;
  int block_count = 0;
  int block_of [$];
  bit commit_of [$];
  logic [11:0] address_of [$];
  logic [31:0] value_of [$];
  int block_roots [64];

  task automatic load_case(string name);
    string line;
    int descriptor;
    int block;
    logic [11:0] address;
    logic [31:0] value;
    case_path = {"tests/cases/", name, "/"};
    for (int p = 0; p < 4; p++) begin
      if (!u_source.load(p, $sformatf("%sfft%0d.hex", case_path, p))) begin
        fail($sformatf("case file %sfft%0d.hex is missing or empty", case_path, p));
        finish_run();
      end
    end
    if (!u_sink.load({case_path, "expect.hex"})) begin
      fail($sformatf("case file %sexpect.hex is missing or empty", case_path));
      finish_run();
    end
    descriptor = $fopen({case_path, "config.txt"}, "r");
    if (descriptor == 0) begin
      fail($sformatf("case file %sconfig.txt is missing", case_path));
      finish_run();
    end
    block = 0;
    block_count = 0;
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
    for (int k = 1; k < block_count; k++) begin
      if (block_roots[k] < 0) begin
        block_roots[k] = block_roots[k - 1];
      end
    end
    if (block_count == 0) begin
      fail({case_path, "config.txt holds no occasion"});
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

  // Position of the last beat of stream 2 of a file occasion on port 0. Once it is taken the occasion has
  // started, whatever beats the port takes ahead of a free bank, and the next one has not.
  function automatic int running_position(int file_occasion);
    int first_beat;
    first_beat = u_source.position_of(0, file_occasion, 2);
    return (first_beat < 0) ? -1 : first_beat + BINS - 1;
  endfunction

  // Block k+1 is written while occasion k runs; occasion k is file occasion k+1 behind the leading one.
  task automatic follow_blocks();
    for (int k = 1; k < block_count; k++) begin
      int trigger;
      trigger = running_position(k);
      if (trigger < 0) begin
        return;
      end
      while (u_source.position[0] <= trigger) begin
        @(posedge clk);
      end
      apply_block(k);
    end
  endtask

  function automatic longint occasion_estimate(int roots);
    return 4 * longint'(roots) * ROOT_STREAM_CYCLES + 4 * 1000 + 4000;
  endfunction

  function automatic longint case_estimate();
    longint total;
    total = 4 * 1000 + 15000;
    for (int k = 0; k < block_count; k++) begin
      total += occasion_estimate(block_roots[k]);
    end
    return total;
  endfunction

  function automatic int block_roots_max();
    int most;
    most = 0;
    for (int k = 0; k < block_count; k++) begin
      if (block_roots[k] > most) begin
        most = block_roots[k];
      end
    end
    return most;
  endfunction

  // SOURCES
  task automatic sources_start(int gap);
    for (int p = 0; p < 4; p++) begin
      u_source.gap_percent[p] = gap;
      u_source.running[p] = 1;
    end
  endtask

  // Every port stops before a file occasion, so that the occasion counter stays put for the last check.
  function automatic void sources_stop_before(int file_occasion);
    for (int p = 0; p < 4; p++) begin
      u_source.stop_at[p] = u_source.position_of(p, file_occasion, 0);
    end
  endfunction

  task automatic wait_position(int port, int target, longint limit, string what);
    longint start;
    start = cycle;
    while (u_source.position[port] < target) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: port %0d at beat %0d, not %0d, after %0d cycles", what, port,
                       u_source.position[port], target, limit));
        return;
      end
    end
  endtask

  function automatic bit sources_done();
    for (int p = 0; p < 4; p++) begin
      if (!u_source.done(p)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Alignment after a reset, from the beat each port offers when rst_n rises: a port drops data up to the
  // next occasion start, and the ports go on with the latest occasion held. Positions are file occasions.
  function automatic int aligned_occasion(int positions [4]);
    int latest;
    int other;
    latest = -1;
    other = -1;
    for (int p = 0; p < 4; p++) begin
      int s;
      int held;
      int held_other;
      s = u_source.stream_of(p, positions[p]);
      held = (s < 0) ? 1 : u_source.stream_file_occasion[p][s] + 1;
      // A reading that numbers the first whole stream seen, rather than the first beat, differs only when
      // a port starts inside the last stream of an occasion.
      held_other = held;
      if (s >= 0 && u_source.stream_position[p][s] != positions[p] && s + 1 < u_source.streams[p]) begin
        held_other = u_source.stream_file_occasion[p][s + 1] + 1;
      end
      if (held > latest) begin
        latest = held;
      end
      if (held_other > other) begin
        other = held_other;
      end
    end
    if (other != latest) begin
      $display("NOTE %s: the alignment rule's two readings differ here (%0d and %0d); the first beat's number is used",
               test_name, latest, other);
    end
    return latest;
  endfunction

  // REPORTS
  int consumed = 0;                // received reports already checked by occasion
  logic [63:0] built [$];          // expected reports built by the bench

  function automatic logic [63:0] detection_word(int number, int root, int preamble);
    return {2'd1, 2'(number), 3'(root), 6'(preamble), 1'b0, 10'd0, 8'd0, 16'd0, 16'd0};
  endfunction

  function automatic logic [63:0] end_word(int number, int roots, int detections);
    return {2'd2, 2'(number), 4'(roots), 8'(detections > 255 ? 255 : detections), 3'd0, 45'd0};
  endfunction

  function automatic logic [63:0] dump_word(int root, int delay);
    return {2'd3, 3'(root), 10'(delay), 1'b0, 48'd0};
  endfunction

  task automatic collect_occasion(output logic [63:0] words [$], input longint limit, input string what);
    longint start;
    int index;
    words.delete();
    start = cycle;
    index = consumed;
    forever begin
      while (index < u_sink.received.size()) begin
        words.push_back(u_sink.received[index]);
        index++;
        if (words[words.size() - 1][63:62] == 2'd2) begin
          consumed = index;
          return;
        end
      end
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: no end report within %0d cycles (%0d reports since the last one)", what, limit,
                       words.size()));
        consumed = index;
        return;
      end
    end
  endtask

  function automatic bit same_words(logic [63:0] seen [$], logic [63:0] wanted [$]);
    if (seen.size() != wanted.size()) begin
      return 0;
    end
    foreach (seen[i]) begin
      if (seen[i] !== wanted[i]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic string first_difference(logic [63:0] seen [$], logic [63:0] wanted [$]);
    int n;
    n = (seen.size() < wanted.size()) ? seen.size() : wanted.size();
    for (int i = 0; i < n; i++) begin
      if (seen[i] !== wanted[i]) begin
        return $sformatf("report %0d expected %016x (%s) seen %016x (%s)", i, wanted[i], u_sink.describe(wanted[i]),
                         seen[i], u_sink.describe(seen[i]));
      end
    end
    return $sformatf("%0d reports expected, %0d seen", wanted.size(), seen.size());
  endfunction

  // SETTINGS
  // Configurations of the bench's own occasions, whose spectra are all zero. With E = 0 every metric is
  // 0, so a root reports each of its zones at timing 0 when THRESHOLD is 0, or sends 280 zero dumps.
  localparam int SETTINGS = 8;
  int setting_roots [SETTINGS];
  bit setting_dump [SETTINGS];
  int setting_ncs [SETTINGS];
  int setting_threshold [SETTINGS];
  int setting_zones [SETTINGS][8];
  int setting_first [SETTINGS][8];
  int setting_u0 [SETTINGS];

  function automatic void define_setting(int s, int roots, bit dump, int ncs, int threshold, int zones0, int first0);
    setting_roots[s] = roots;
    setting_dump[s] = dump;
    setting_ncs[s] = ncs;
    setting_threshold[s] = threshold;
    setting_u0[s] = 1 + s;
    for (int r = 0; r < 8; r++) begin
      setting_zones[s][r] = (r == 0) ? zones0 : 1 + ((s + r) % 5);
      setting_first[s][r] = (r == 0) ? first0 : (first0 + 9 * r) % 64;
    end
  endfunction

  task automatic write_setting(int s);
    logic [11:0] addresses [$];
    logic [31:0] values [$];
    addresses.push_back(OCCASION);
    values.push_back(32'(setting_roots[s]) | (32'(setting_dump[s]) << 8) | (32'(setting_ncs[s]) << 16));
    addresses.push_back(DETECT);
    values.push_back(32'(setting_threshold[s]) | (32'(s) << 16));
    for (int r = 0; r < 8; r++) begin
      addresses.push_back(ROOT_A + 12'(8 * r));
      values.push_back(32'((r == 0) ? setting_u0[s] : 1 + 97 * r + s) | (32'(3 * r + s) << 16));
      addresses.push_back(ROOT_B + 12'(8 * r));
      values.push_back(32'(setting_zones[s][r]) | (32'(setting_first[s][r]) << 8));
    end
    ahb_write_many(addresses, values);
  endtask

  function automatic void build_setting_reports(int s, int number);
    int detections;
    int roots;
    built.delete();
    detections = 0;
    roots = (setting_roots[s] > 8) ? 8 : setting_roots[s];
    for (int r = 0; r < roots; r++) begin
      if (setting_dump[s]) begin
        for (int d = 0; d < BINS; d += 3) begin
          built.push_back(dump_word(r, d));
        end
      end else if (setting_threshold[s] == 0) begin
        for (int z = 0; z < setting_zones[s][r]; z++) begin
          built.push_back(detection_word(number, r, (setting_first[s][r] + z) % 64));
          detections++;
        end
      end
    end
    built.push_back(end_word(number, roots, detections));
  endfunction

  // Zero spectra, numbered 3, 0, 1, 2, ... as in the case files.
  function automatic void zero_stimulus(int occasions);
    for (int p = 0; p < 4; p++) begin
      u_source.clear(p);
      for (int f = 0; f < occasions; f++) begin
        for (int s = 0; s < 4; s++) begin
          u_source.append_stream(p, 2'((f + 3) % 4), BINS, 32'h0);
        end
      end
      u_source.index_streams(p);
    end
  endfunction

  function automatic int number_of(int file_occasion);
    return (file_occasion + 3) % 4;
  endfunction

  // CASE OCCASIONS SENT AGAIN
  function automatic void append_copy(int file_occasion);
    for (int p = 0; p < 4; p++) begin
      int from;
      int to;
      int number;
      from = u_source.position_of(p, file_occasion, 0);
      to = u_source.position_of(p, file_occasion + 1, 0);
      if (to < 0) begin
        to = u_source.count[p];
      end
      number = number_of(u_source.file_occasions(p));
      for (int i = from; i < to; i++) begin
        logic [35:0] beat;
        beat = u_source.beats[p][i];
        u_source.append(p, beat[34], 2'(number), beat[31:0]);
      end
      u_source.index_streams(p);
    end
  endfunction

  function automatic void expect_copy(int processed, int number);
    int from;
    int to;
    from = u_sink.occasion_start(processed);
    to = u_sink.occasion_start(processed + 1);
    for (int i = from; i < to; i++) begin
      logic [63:0] word;
      word = u_sink.expected[i];
      if (word[63:62] != 2'd3) begin
        word[61:60] = 2'(number);
      end
      u_sink.expected.push_back(word);
    end
  endfunction

  task automatic expect_setting(int number, int first_choice, int second_choice, string what, output int matched);
    logic [63:0] seen [$];
    logic [63:0] wanted [$];
    collect_occasion(seen, 4 * occasion_estimate(8), what);
    build_setting_reports(first_choice, number);
    wanted = built;
    matched = -1;
    if (same_words(seen, wanted)) begin
      matched = first_choice;
    end else if (second_choice >= 0) begin
      build_setting_reports(second_choice, number);
      if (same_words(seen, built)) begin
        matched = second_choice;
      end
    end
    if (matched < 0) begin
      fail($sformatf("%s: occasion %0d ran neither configuration %0d%s: %s", what, number, first_choice,
                     (second_choice >= 0) ? $sformatf(" nor %0d", second_choice) : "",
                     first_difference(seen, wanted)));
    end
  endtask

  // RUNS
  task automatic run_case(string name, int gap, int ready_percent);
    load_case(name);
    cycle_limit = case_estimate() * 3 / 2 + 100000;
    quiet_limit = 2 * block_roots_max() * ROOT_STREAM_CYCLES + 30000;
    u_sink.ready_percent = ready_percent;
    u_sink.compare = 1;
    power_on_reset();
    wait_core_started("start");
    apply_block(0);
    fork
      follow_blocks();
    join_none
    sources_start(gap);
    wait_all_reports();
  endtask

  task automatic wait_all_reports();
    while (!u_sink.all_received()) begin
      @(posedge clk);
    end
    repeat (3000) @(posedge clk);
    if (!sources_done()) begin
      fail($sformatf("beats left untaken: port positions %0d %0d %0d %0d of %0d", u_source.position[0],
                     u_source.position[1], u_source.position[2], u_source.position[3], u_source.count[0]));
    end
  endtask

  task automatic test_workload();
    longint first_beat;
    longint end_report;
    int begin_position [4];
    run_case("workload", 3, 100);
    check_core_status(u_sink.expected_occasions(), 0, 0, 0);

    // OCCASION TIME
    first_beat = -1;
    for (int p = 0; p < 4; p++) begin
      int s;
      s = u_source.stream_of(p, u_source.position_of(p, 1, 0));
      if (first_beat < 0 || u_source.first_taken_cycle[p][s] < first_beat) begin
        first_beat = u_source.first_taken_cycle[p][s];
      end
    end
    end_report = -1;
    foreach (u_sink.received[i]) begin
      if (end_report < 0 && u_sink.received[i][63:62] == 2'd2) begin
        end_report = u_sink.received_cycle[i];
      end
    end
    $display("FIGURE occasion_cycles %0d", end_report - first_beat);

    // STREAM TIME
    // Within the occasion port 0 waits for a bank before streams 2 and 3, so two rises of its ready are a
    // stream of passes apart.
    begin
      int rises;
      longint spacing;
      int roots;
      rises = 0;
      spacing = -1;
      roots = block_roots[0];
      foreach (ready_rise[i]) begin
        if (i > 0 && ready_rise[i - 1] > first_beat && ready_rise[i] < end_report) begin
          spacing = ready_rise[i] - ready_rise[i - 1];
        end
      end
      if (spacing < 0 || roots == 0) begin
        $display("NOTE workload: no stream spacing seen at port 0, so the pass overhead is not measured");
      end else begin
        $display("FIGURE stream_cycles %0d", spacing);
        $display("FIGURE pass_overhead_cycles %0d", (spacing - roots * PASSES * BINS + roots * PASSES / 2) / (roots * PASSES));
        if (spacing > roots * ROOT_STREAM_CYCLES + 8) begin
          fail($sformatf("a stream of %0d roots took %0d cycles, more than %0d passes at %0d cycles and one stream change",
                         roots, spacing, roots * PASSES, PASS_CYCLES));
        end
      end
    end
  endtask

  task automatic test_case(string name, int ready_percent = 75);
    run_case(name, 5, ready_percent);
    check_core_status(u_sink.expected_occasions(), 0, 0, 0);
  endtask

  // Occasion 1 of the case has no roots, so its passes read no bank and write no lag sum. Every port waits
  // at stream 3 of that occasion until its earlier skipped passes are long over, and its end report must
  // then follow the last beat of stream 3 by far less than the 839 cycles in which a pass reads a bank.
  localparam int EMPTY_CLOSE_CYCLES = 400;

  task automatic test_zero();
    int waiting [4];
    bit loaded;
    longint loaded_cycle;
    longint start;
    int end_index;
    load_case("zero");
    cycle_limit = case_estimate() * 3 / 2 + 100000;
    quiet_limit = 2 * block_roots_max() * ROOT_STREAM_CYCLES + 30000;
    u_sink.ready_percent = 75;
    u_sink.compare = 1;
    power_on_reset();
    wait_core_started("start");
    apply_block(0);
    fork
      follow_blocks();
    join_none
    for (int p = 0; p < 4; p++) begin
      waiting[p] = u_source.position_of(p, 2, 3);
      u_source.stop_at[p] = waiting[p];
    end
    sources_start(5);

    // STREAM 3 OF THE EMPTY OCCASION HELD BACK
    start = cycle;
    while (u_sink.expect_next < u_sink.occasion_start(1)) begin
      @(posedge clk);
      if (cycle - start > 2 * occasion_estimate(1)) begin
        fail("occasion 0 never closed");
        finish_run();
      end
    end
    repeat (2000) @(posedge clk);
    for (int p = 0; p < 4; p++) begin
      if (u_source.position[p] != waiting[p]) begin
        fail($sformatf("port %0d at beat %0d, not at stream 3 of occasion 1 (%0d)", p, u_source.position[p], waiting[p]));
      end
      u_source.stop_at[p] = u_source.count[p];
    end

    // LAST STREAM TO END REPORT
    loaded = 0;
    loaded_cycle = 0;
    while (!loaded) begin
      @(posedge clk);
      loaded = 1;
      for (int p = 0; p < 4; p++) begin
        if (u_source.position[p] < waiting[p] + BINS) begin
          loaded = 0;
        end
      end
      loaded_cycle = cycle;
    end
    end_index = u_sink.occasion_start(2) - 1;
    while (u_sink.received.size() <= end_index && cycle - loaded_cycle < 4 * PASS_CYCLES) begin
      @(posedge clk);
    end
    if (u_sink.received.size() <= end_index) begin
      fail($sformatf("occasion 1 without roots had no end report %0d cycles after its last stream was taken",
                     cycle - loaded_cycle));
    end else begin
      $display("%s: occasion 1 without roots closed %0d cycles after the last beat of its stream 3", test_name,
               u_sink.received_cycle[end_index] - loaded_cycle);
      if (u_sink.received_cycle[end_index] - loaded_cycle > EMPTY_CLOSE_CYCLES) begin
        fail($sformatf("occasion 1 without roots closed %0d cycles after its last stream was taken, more than %0d",
                       u_sink.received_cycle[end_index] - loaded_cycle, EMPTY_CLOSE_CYCLES));
      end
    end
    wait_all_reports();
    check_core_status(u_sink.expected_occasions(), 0, 0, 0);
  endtask

  // Reports are held back over long stretches, first until the block has stopped taking beats for far
  // longer than a stream of the next occasion needs, then in 15,000-cycle stretches.
  task automatic test_backpressure();
    int stall_position;
    longint stall_start;
    longint stall_needed;
    load_case("rootcount");
    cycle_limit = case_estimate() * 2 + 200000;
    quiet_limit = 0;
    u_sink.compare = 1;
    u_sink.hold_low = 1;
    power_on_reset();
    wait_core_started("start");
    apply_block(0);
    fork
      follow_blocks();
    join_none
    sources_start(3);

    // Without back-pressure port 0 would go on with stream 2 of occasion 1 within one stream of
    // occasion 1's passes; here no beat may move for twice that before the reports are released.
    stall_position = u_source.position_of(0, 2, 2);
    wait_position(0, stall_position, 2 * occasion_estimate(8), "port 0 reaching stream 2 of occasion 1");
    stall_start = cycle;
    stall_needed = 2 * longint'(block_roots[1]) * ROOT_STREAM_CYCLES + 20000;
    while (cycle - u_source.last_taken_cycle < stall_needed && cycle - stall_start < 4 * stall_needed) begin
      @(posedge clk);
    end
    if (cycle - u_source.last_taken_cycle < stall_needed) begin
      fail($sformatf("the ports never stood still for %0d cycles in %0d cycles of report back-pressure",
                     stall_needed, cycle - stall_start));
    end
    if (fft_ready !== 4'b0) begin
      fail($sformatf("fft ready %b after %0d cycles without a report taken", fft_ready, cycle - stall_start));
    end
    $display("%s: ports stood still from %0d beats into stream 2 of occasion 1 for %0d cycles, %0d reports waiting",
             test_name, u_source.position[0] - stall_position, cycle - u_source.last_taken_cycle,
             u_sink.expected.size() - u_sink.expect_next);

    fork
      begin
        while (!u_sink.all_received()) begin
          u_sink.hold_low = 0;
          repeat (2000) @(posedge clk);
          u_sink.hold_low = 1;
          repeat (15000) @(posedge clk);
        end
        u_sink.hold_low = 0;
      end
    join_none
    quiet_limit = 2 * block_roots_max() * ROOT_STREAM_CYCLES + 60000;
    last_progress = cycle;
    wait_all_reports();
    check_core_status(u_sink.expected_occasions(), 0, 0, 0);
  endtask

  // The case's occasion is sent twice, as numbers 0 and 1: first with skew inside the stream-order rule,
  // then with port 3 held back while ports 0 to 2 run two streams ahead.
  task automatic test_order();
    int held_position [4];
    longint start;
    bit moved;
    load_case("order");
    append_copy(1);
    expect_copy(0, 1);
    cycle_limit = 2 * case_estimate() * 3 / 2 + 150000;
    quiet_limit = 2 * block_roots_max() * ROOT_STREAM_CYCLES + 30000;
    u_sink.compare = 1;
    u_sink.ready_percent = 90;
    power_on_reset();
    wait_core_started("start");
    apply_block(0);

    // SKEW WITHIN THE RULE
    for (int p = 0; p < 4; p++) begin
      u_source.gap_percent[p] = 15 * p;
      u_source.stop_at[p] = u_source.position_of(p, 2, 0);
    end
    u_source.stop_at[3] = u_source.position_of(3, 1, 1) + 500;
    for (int p = 0; p < 4; p++) begin
      u_source.running[p] = 1;
    end
    wait_position(3, u_source.stop_at[3], 2 * occasion_estimate(1), "port 3 reaching its pause");
    repeat (3000) @(posedge clk);
    u_source.stop_at[3] = u_source.position_of(3, 2, 0);

    // STREAMS OUT OF ORDER
    // Ports 0 to 2 may load streams 0 and 1 of the copy, then must stall until port 3 delivers.
    for (int p = 0; p < 4; p++) begin
      u_source.gap_percent[p] = 0;
      held_position[p] = u_source.position_of(p, 2, 2);
    end
    for (int p = 0; p < 3; p++) begin
      u_source.stop_at[p] = u_source.count[p];
    end
    for (int p = 0; p < 3; p++) begin
      wait_position(p, held_position[p], 2 * occasion_estimate(1), $sformatf("port %0d reaching stream 2 of the copy", p));
    end
    start = cycle;
    while (cycle - u_source.last_taken_cycle < 6000) begin
      @(posedge clk);
      if (cycle - start > 2 * occasion_estimate(1)) begin
        fail("ports 0 to 2 never stalled with port 3 silent");
        break;
      end
    end
    for (int p = 0; p < 3; p++) begin
      if (u_source.position[p] != held_position[p]) begin
        fail($sformatf("port %0d took %0d beats of stream 2 while it held streams 0 and 1 and port 3 had sent no beat of the occasion",
                       p, u_source.position[p] - held_position[p]));
      end
      if (fft_ready[p] !== 1'b0) begin
        fail($sformatf("fft%0d_ready high with two streams held and port 3 silent", p));
      end
    end
    if (u_source.position[3] != u_source.position_of(3, 2, 0)) begin
      fail($sformatf("port 3 at beat %0d instead of the copy's first beat", u_source.position[3]));
    end
    u_source.stop_at[3] = u_source.count[3];
    start = cycle;
    moved = 0;
    while (!moved && cycle - start < occasion_estimate(block_roots[0])) begin
      @(posedge clk);
      moved = 1;
      for (int p = 0; p < 3; p++) begin
        if (u_source.position[p] <= held_position[p]) begin
          moved = 0;
        end
      end
    end
    if (!moved) begin
      fail($sformatf("ports 0 to 2 still stalled %0d cycles after port 3 resumed", cycle - start));
    end
    $display("%s: ports 0 to 2 stood still for 6000 cycles, then went on %0d cycles after port 3 resumed",
             test_name, cycle - start);
    wait_all_reports();
    check_core_status(2, 0, 0, 0);
  endtask

  // The case's detection occasion follows a power dump of the same root. The reports are held back from
  // the dump's first offer until long after the detection root's transform has ended, so that its handoff
  // to the pairing waits for the dump's pairing, and the root peak must survive the wait.
  localparam int HANDOFF_HOLD_CYCLES = 46000;

  task automatic test_handoff();
    longint offered;
    load_case("handoff");
    cycle_limit = case_estimate() * 3 / 2 + 2 * HANDOFF_HOLD_CYCLES;
    quiet_limit = HANDOFF_HOLD_CYCLES + 2 * ROOT_STREAM_CYCLES + 30000;
    u_sink.compare = 1;
    u_sink.hold_low = 1;
    power_on_reset();
    wait_core_started("start");
    apply_block(0);
    fork
      follow_blocks();
    join_none
    sources_start(0);
    while (rpt_valid !== 1'b1) begin
      @(posedge clk);
    end
    offered = cycle;
    repeat (HANDOFF_HOLD_CYCLES) @(posedge clk);
    if (u_sink.received.size() != 0) begin
      fail($sformatf("%0d reports taken while rpt_ready was low", u_sink.received.size()));
    end
    $display("%s: reports held back for %0d cycles from the first dump report", test_name, cycle - offered);
    u_sink.hold_low = 0;
    wait_all_reports();
    check_core_status(2, 0, 0, 0);
  endtask

  // SETTINGS OF THE REGISTER AND RESET RUNS
  localparam int SETTING_A = 0;    // no roots
  localparam int SETTING_B = 1;    // no roots, other fields
  localparam int SETTING_C = 2;    // one root, two zones
  localparam int SETTING_D = 3;    // one root, four zones through preamble 63
  localparam int SETTING_E = 4;    // one root, dump
  localparam int SETTING_Z = 5;    // one root, dump, for the reset run

  function automatic void define_settings();
    define_setting(SETTING_A, 0, 0, 100, 0, 2, 5);
    define_setting(SETTING_B, 0, 0, 50, 0, 3, 10);
    define_setting(SETTING_C, 1, 0, 40, 0, 2, 33);
    define_setting(SETTING_D, 1, 0, 60, 0, 4, 62);
    define_setting(SETTING_E, 1, 1, 30, 0, 1, 40);
    define_setting(SETTING_Z, 1, 1, 70, 0, 2, 7);
    // U beyond 838, which software must not write; the occasion must still close
    setting_u0[SETTING_E] = 1000;
  endfunction

  task automatic test_ahb();
    logic [31:0] value;
    logic [31:0] status;
    logic [11:0] unmapped [$];
    int matched;
    int trigger;
    define_settings();
    zero_stimulus(10);

    // MARKER ERRORS
    // Port 1 sends a short stream before its stream 1 of occasion 0, and port 3 sixteen more before
    // occasion 1. Port 2 sends stream 2 of occasion 0 with 200 beats too many, past the port stage's
    // count of 1023, and every stream of occasions 1 to 4 with one beat too many. The short and long
    // counts saturate at 15.
    // Port 1 also sends two excess streams, numbered as occasion 3, before occasion 2, and only two streams
    // of occasion 5. The first passes at which slice 1 differs from the occasion, and the streams that the
    // sequencer drops, saturate the mixed-occasion count as well.
    begin
      u_source.clear(1);
      u_source.clear(2);
      u_source.clear(3);
      for (int f = 0; f < 10; f++) begin
        for (int s = 0; s < 4; s++) begin
          int extra;
          if (f == 1 && s == 1) begin
            u_source.append_stream(1, 2'(number_of(f)), 500, 32'h0);
          end
          if (f == 3 && s == 0) begin
            u_source.append_stream(1, 2'(number_of(4)), BINS, 32'h0);
            u_source.append_stream(1, 2'(number_of(4)), BINS, 32'h0);
          end
          if (f != 6 || s < 2) begin
            u_source.append_stream(1, 2'(number_of(f)), BINS, 32'h0);
          end
          extra = (f == 1 && s == 2) ? 200 : (f >= 2 && f <= 5) ? 1 : 0;
          u_source.append_stream(2, 2'(number_of(f)), BINS + extra, 32'h0);
          if (f == 2 && s == 0) begin
            for (int k = 0; k < 16; k++) begin
              u_source.append_stream(3, 2'(number_of(f)), 3, 32'h0);
            end
          end
          u_source.append_stream(3, 2'(number_of(f)), BINS, 32'h0);
        end
      end
      u_source.index_streams(1);
      u_source.index_streams(2);
      u_source.index_streams(3);
    end
    cycle_limit = 700000;
    quiet_limit = ROOT_STREAM_CYCLES + 40000;

    // RESET VALUES
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (24) @(posedge clk);
    @(posedge hclk);
    #0.05ns;
    hresetn = 1'b1;
    hclk_armed = 1;
    read_expect(ID, ID_VALUE, "reset value of ID");
    read_expect(COMMIT, 32'h0, "reset value of COMMIT");
    read_expect(STATUS, 32'h2, "reset value of STATUS with rst_n low");
    read_expect(OCCASION, 32'h0, "reset value of OCCASION");
    read_expect(DETECT, 32'h0, "reset value of DETECT");
    read_expect(CORE_STATUS, 32'h0, "reset value of CORE_STATUS");
    for (int r = 0; r < 8; r++) begin
      read_expect(ROOT_A + 12'(8 * r), 32'h0, "reset value of ROOT_A");
      read_expect(ROOT_B + 12'(8 * r), 32'h0, "reset value of ROOT_B");
    end

    // MASKS
    ahb_write(OCCASION, 32'hFFFF_FFFF);
    read_expect(OCCASION, OCCASION_MASK, "OCCASION read-back mask");
    ahb_write(DETECT, 32'hFFFF_FFFF);
    read_expect(DETECT, DETECT_MASK, "DETECT read-back mask");
    for (int r = 0; r < 8; r++) begin
      ahb_write(ROOT_A + 12'(8 * r), 32'hFFFF_FFFF);
      ahb_write(ROOT_B + 12'(8 * r), 32'hFFFF_FFFF);
    end
    for (int r = 0; r < 8; r++) begin
      read_expect(ROOT_A + 12'(8 * r), ROOT_A_MASK, "ROOT_A read-back mask");
      read_expect(ROOT_B + 12'(8 * r), ROOT_B_MASK, "ROOT_B read-back mask");
    end
    for (int r = 0; r < 8; r++) begin
      ahb_write(ROOT_A + 12'(8 * r), 32'h0123_4567 * (r + 1));
      ahb_write(ROOT_B + 12'(8 * r), 32'h89AB_CDEF ^ (32'h0101 * r));
    end
    ahb_write(OCCASION, 32'h5A5A_A5A5);
    ahb_write(DETECT, 32'hA5A5_5A5A);
    for (int r = 0; r < 8; r++) begin
      read_expect(ROOT_A + 12'(8 * r), (32'h0123_4567 * (r + 1)) & ROOT_A_MASK, "ROOT_A pattern");
      read_expect(ROOT_B + 12'(8 * r), (32'h89AB_CDEF ^ (32'h0101 * r)) & ROOT_B_MASK, "ROOT_B pattern");
    end
    read_expect(OCCASION, 32'h5A5A_A5A5 & OCCASION_MASK, "OCCASION pattern");
    read_expect(DETECT, 32'hA5A5_5A5A & DETECT_MASK, "DETECT pattern");

    // NARROW ACCESS
    u_ahb.clear();
    u_ahb.add(1, DETECT, 32'h1234_5678, 3'd0);
    u_ahb.add(0, DETECT, 32'h0, 3'd0);
    u_ahb.run();
    check_responses("byte-sized write and read");
    if (u_ahb.slot_rdata[1] !== (32'h1234_5678 & DETECT_MASK)) begin
      fail($sformatf("a byte-sized write acts on the whole word: DETECT read %08x, expected %08x",
                     u_ahb.slot_rdata[1], 32'h1234_5678 & DETECT_MASK));
    end

    // WRITE THEN READ IN THE NEXT CYCLE
    u_ahb.clear();
    u_ahb.add(1, OCCASION, 32'h0155_0103);
    u_ahb.add(0, OCCASION, 32'h0);
    u_ahb.add(1, ROOT_A + 12'h38, 32'h0311_0222);
    u_ahb.add(0, ROOT_A + 12'h38, 32'h0);
    u_ahb.add(1, ROOT_B + 12'h20, 32'h0000_2A07);
    u_ahb.add(0, ROOT_B + 12'h20, 32'h0);
    u_ahb.add(1, DETECT, 32'h0003_0456);
    u_ahb.add(1, ROOT_A, 32'h0001_0002);
    u_ahb.add(0, DETECT, 32'h0);
    u_ahb.add(0, ROOT_A, 32'h0);
    u_ahb.run();
    check_responses("back-to-back writes and reads");
    if (u_ahb.slot_rdata[1] !== 32'h0155_0103 || u_ahb.slot_rdata[3] !== 32'h0311_0222 ||
        u_ahb.slot_rdata[5] !== 32'h0000_2A07 || u_ahb.slot_rdata[8] !== 32'h0003_0456 ||
        u_ahb.slot_rdata[9] !== 32'h0001_0002) begin
      fail($sformatf("reads in the cycle after a write: %08x %08x %08x %08x %08x, expected 01550103 03110222 00002a07 00030456 00010002",
                     u_ahb.slot_rdata[1], u_ahb.slot_rdata[3], u_ahb.slot_rdata[5], u_ahb.slot_rdata[8], u_ahb.slot_rdata[9]));
    end

    // UNMAPPED AND READ-ONLY
    unmapped = '{12'h004, 12'h01C, 12'h020, 12'h0FC, 12'h140, 12'h144, 12'h200, 12'h404, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      ahb_write(unmapped[i], 32'hFFFF_FFFF);
    end
    ahb_write(ID, 32'h0);
    ahb_write(STATUS, 32'hFFFF_FFFF);
    ahb_write(CORE_STATUS, 32'hFFFF_FFFF);
    foreach (unmapped[i]) begin
      read_expect(unmapped[i], 32'h0, "unmapped address");
    end
    read_expect(ID, ID_VALUE, "ID after a write");
    read_expect(STATUS, 32'h2, "STATUS after a write");
    read_expect(CORE_STATUS, 32'h0, "CORE_STATUS after a write");
    read_expect(OCCASION, 32'h0155_0103, "OCCASION after writes to other addresses");
    read_expect(ROOT_B + 12'h38, (32'h89AB_CDEF ^ (32'h0101 * 7)) & ROOT_B_MASK, "ROOT_B[7] after writes to other addresses");

    // HRESETN AND THE FIRST ACCESS AFTER IT
    pulse_hresetn(4);
    u_ahb.clear();
    u_ahb.add(1, DETECT, 32'h000A_1234);
    u_ahb.add(0, DETECT, 32'h0);
    u_ahb.run(1);
    check_responses("write and read in the first cycle after hresetn rises");
    if (u_ahb.slot_rdata[1] !== 32'h000A_1234) begin
      fail($sformatf("write in the first cycle after hresetn rises: DETECT read %08x, expected 000a1234", u_ahb.slot_rdata[1]));
    end
    read_expect(OCCASION, 32'h0, "OCCASION after hresetn");
    read_expect(ROOT_A + 12'h38, 32'h0, "ROOT_A[7] after hresetn");
    read_expect(STATUS, 32'h2, "STATUS after hresetn with rst_n low");

    // COMMIT WHILE THE CORE IS IN RESET
    // The transfer stays pending while rst_n is low; a second commit is refused and a staging write
    // while BUSY waits for the next commit.
    write_setting(SETTING_A);
    ahb_write(COMMIT, 32'h1);
    repeat (300) @(posedge hclk);
    read_expect(STATUS, 32'h7, "STATUS with a commit pending and rst_n low");
    write_setting(SETTING_B);
    u_ahb.clear();
    u_ahb.add(1, COMMIT, 32'h1);
    u_ahb.add(0, STATUS, 32'h0);
    u_ahb.run();
    check_responses("COMMIT while BUSY", 0);
    read_expect(STATUS, 32'h7, "STATUS after a refused commit");

    @(posedge clk);
    @(posedge hclk);
    #0.4ns;
    rst_n = 1'b1;
    clk_armed = 1;
    u_sink.armed = 1;
    u_ahb.clear();
    u_ahb.add(0, STATUS, 32'h0);
    u_ahb.add(0, OCCASION, 32'h0);
    u_ahb.run(1);
    check_responses("reads in the first cycle after rst_n rises");
    if (u_ahb.slot_rdata[0][HELD] !== 1'b1 || u_ahb.slot_rdata[1] !== (32'h0032_0000)) begin
      fail($sformatf("first access after rst_n rises: STATUS %08x OCCASION %08x, expected HELD set and 00320000",
                     u_ahb.slot_rdata[0], u_ahb.slot_rdata[1]));
    end
    wait_core_started("pending transfer after rst_n rises");
    read_expect(STATUS, 32'h4, "STATUS once the pending transfer is taken");
    sources_start(2);
    u_sink.ready_percent = 85;

    // OCCASION 0 RUNS A; THE COMMIT DURING IT CARRIES B
    trigger = running_position(1);
    wait_position(0, trigger + 1, 2 * occasion_estimate(1), "occasion 0");
    ahb_write(COMMIT, 32'h1);
    begin
      bit seen_busy;
      seen_busy = 0;
      for (int i = 0; i < 4000; i++) begin
        read_status(status);
        if (status[BUSY] === 1'b1) begin
          seen_busy = 1;
        end else begin
          break;
        end
      end
      if (!seen_busy) begin
        $display("NOTE %s: the commit's transfer ended before STATUS could be read", test_name);
      end
      if (status !== 32'h4) begin
        fail($sformatf("STATUS %08x after a commit, expected 00000004", status));
      end
    end
    expect_setting(0, SETTING_A, -1, "occasion 0 after a refused commit", matched);

    // HRESETN BEFORE THE REQUEST
    // hresetn falls in the data phase of the COMMIT write, so the request is cut before it is raised.
    trigger = running_position(2);
    wait_position(0, trigger + 1, 2 * occasion_estimate(1), "occasion 1");
    write_setting(SETTING_C);
    u_ahb.clear();
    u_ahb.add(1, COMMIT, 32'h1);
    fork
      u_ahb.run();
      begin
        @(posedge hclk);
        @(posedge hclk);
        pulse_hresetn(3, 1);
      end
    join
    read_expect(OCCASION, 32'h0, "OCCASION after hresetn in a commit");
    read_status(status);
    if (status[HELD] !== 1'b0) begin
      fail($sformatf("STATUS %08x after hresetn, expected HELD clear", status));
    end
    expect_setting(1, SETTING_B, -1, "occasion 1 after a commit of the staged write", matched);

    // HRESETN WHILE BUSY
    trigger = running_position(3);
    wait_position(0, trigger + 1, 2 * occasion_estimate(1), "occasion 2");
    // hresetn falls three hclk cycles after the commit, while the request is crossing to the core.
    write_setting(SETTING_D);
    ahb_write(COMMIT, 32'h1);
    repeat (2) @(posedge hclk);
    pulse_hresetn(3);
    read_status(status);
    if (status[HELD] !== 1'b0) begin
      fail($sformatf("STATUS %08x after hresetn while BUSY, expected HELD clear", status));
    end
    expect_setting(2, SETTING_B, SETTING_C, "occasion 2 after hresetn before the request", matched);
    $display("%s: hresetn before the request left configuration %s", test_name, matched == SETTING_B ? "old" : "new");

    // HRESETN JUST AFTER THE COMMIT
    trigger = running_position(4);
    wait_position(0, trigger + 1, 2 * occasion_estimate(1), "occasion 3");
    write_setting(SETTING_E);
    commit_and_wait("commit before hresetn");
    pulse_hresetn(3, 1);
    expect_setting(3, matched, SETTING_D, "occasion 3 after hresetn while BUSY", matched);
    $display("%s: hresetn while BUSY left configuration %s", test_name, matched == SETTING_D ? "new" : "old");

    // TWO COMMITS BEFORE AN OCCASION START
    trigger = running_position(5);
    wait_position(0, trigger + 1, 2 * occasion_estimate(1), "occasion 4");
    sources_stop_before(7);
    // Port 1 also sends stream 0 of occasion 6, so that occasion 5, which takes the next stream on every
    // port for each of its streams, can close.
    u_source.stop_at[1] = u_source.stream_position[1][u_source.stream_of(0, u_source.stop_at[0]) + 1];
    write_setting(SETTING_C);
    commit_and_wait("first of two commits");
    write_setting(SETTING_B);
    commit_and_wait("second of two commits");
    expect_setting(0, SETTING_E, -1, "occasion 4 after hresetn just after a commit", matched);
    expect_setting(1, SETTING_B, -1, "occasion 5 after two commits", matched);
    check_core_status(6, 15, 15, 15);
  endtask

  task automatic test_resets();
    logic [31:0] status;
    logic [63:0] seen [$];
    int positions [4];
    int target;
    int matched;
    int first_processed;
    define_settings();
    zero_stimulus(14);
    cycle_limit = 700000;
    quiet_limit = ROOT_STREAM_CYCLES + 40000;
    u_sink.ready_percent = 70;

    // PORTS CLOSED UNTIL THE FIRST TRANSFER
    // hresetn stays low after rst_n rises, so no transfer can reach the core and no port may open.
    rst_n = 1'b0;
    hresetn = 1'b0;
    sources_start(0);
    repeat (24) @(posedge clk);
    @(posedge clk);
    #(clk_period_ns * 0.3ns);
    rst_n = 1'b1;
    clk_armed = 1;
    u_sink.armed = 1;
    ports_closed = 1;
    repeat (3000) @(posedge clk);
    @(posedge hclk);
    #0.05ns;
    ports_closed = 0;
    hresetn = 1'b1;
    hclk_armed = 1;
    u_ahb.clear();
    u_ahb.add(1, OCCASION, 32'h0046_0101);
    u_ahb.add(0, OCCASION, 32'h0);
    u_ahb.run(1);
    check_responses("write and read in the first cycle after hresetn rises");
    if (u_ahb.slot_rdata[1] !== 32'h0046_0101) begin
      fail($sformatf("first access after hresetn rises: OCCASION read %08x, expected 00460101", u_ahb.slot_rdata[1]));
    end
    wait_core_started("empty transfer after both resets");
    read_expect(STATUS, 32'h0, "STATUS after the empty transfer");
    wait_position(0, 1, 2000, "port 0 opening after the first transfer");

    // EMPTY CONFIGURATION AFTER BOTH RESETS
    wait_position(0, running_position(1) + 1, 2 * occasion_estimate(1), "occasion 0");
    write_setting(SETTING_Z);
    commit_and_wait("commit of the reset run's configuration");
    expect_setting(0, SETTING_A, -1, "occasion 0 after rst_n and hresetn together", matched);

    // RST_N IN THE MIDDLE OF A REPORT BURST
    while (u_sink.received.size() < consumed + 100 || rpt_valid !== 1'b1) begin
      @(posedge clk);
    end
    pulse_rst_n(20, 1);
    u_ahb.clear();
    u_ahb.add(1, DETECT, 32'h0000_0000);
    u_ahb.add(0, DETECT, 32'h0);
    u_ahb.add(0, STATUS, 32'h0);
    u_ahb.run(1);
    check_responses("accesses in the first hclk cycles after rst_n rises");
    if (u_ahb.slot_rdata[1] !== 32'h0 || u_ahb.slot_rdata[2][CORE_RESET] !== 1'b1 || u_ahb.slot_rdata[2][HELD] !== 1'b1) begin
      fail($sformatf("after rst_n rises: DETECT %08x STATUS %08x, expected 0 and CORE_RESET and HELD set",
                     u_ahb.slot_rdata[1], u_ahb.slot_rdata[2]));
    end
    begin
      logic [63:0] partial [$];
      for (int i = consumed; i < u_sink.received.size(); i++) begin
        partial.push_back(u_sink.received[i]);
      end
      build_setting_reports(SETTING_Z, 1);
      for (int i = 0; i < partial.size(); i++) begin
        if (i >= built.size() || partial[i] !== built[i]) begin
          fail($sformatf("report %0d before the reset: %s", i, first_difference(partial, built)));
          break;
        end
      end
      consumed = u_sink.received.size();
    end
    for (int p = 0; p < 4; p++) begin
      positions[p] = u_source.position[p];
    end
    first_processed = aligned_occasion(positions);
    $display("%s: rst_n during reports; file occasion %0d is the first to be processed, with the same configuration",
             test_name, first_processed);
    wait_core_started("automatic transfer after rst_n");

    // SAME CONFIGURATION AFTER RST_N, HRESETN ALONE MID-STREAM
    target = u_source.position_of(0, first_processed, 1) + 400;
    fork
      begin
        wait_position(0, target, 2 * occasion_estimate(1), "port 0 inside stream 1 after the reset");
        pulse_hresetn(3);
        u_ahb.clear();
        u_ahb.add(1, ROOT_A, 32'h0002_0003);
        u_ahb.add(0, ROOT_A, 32'h0);
        u_ahb.add(0, OCCASION, 32'h0);
        u_ahb.add(0, STATUS, 32'h0);
        u_ahb.run(1);
        check_responses("accesses in the first cycle after hresetn rises in traffic");
        if (u_ahb.slot_rdata[1] !== 32'h0002_0003 || u_ahb.slot_rdata[2] !== 32'h0 || u_ahb.slot_rdata[3] !== 32'h0) begin
          fail($sformatf("after hresetn in traffic: ROOT_A %08x OCCASION %08x STATUS %08x, expected 00020003 0 0",
                         u_ahb.slot_rdata[1], u_ahb.slot_rdata[2], u_ahb.slot_rdata[3]));
        end
      end
    join
    expect_setting(number_of(first_processed), SETTING_Z, -1, "first occasion after rst_n, with hresetn in it", matched);
    expect_setting(number_of(first_processed + 1), SETTING_Z, -1, "second occasion after rst_n", matched);

    // RST_N MID-STREAM AFTER HRESETN CLEARED HELD
    // Streams 0 to 2 only, where both readings of the alignment rule agree.
    target = -1;
    for (int s = 0; s < u_source.streams[0] && target < 0; s++) begin
      if (u_source.stream_index[0][s] < 3 && u_source.stream_position[0][s] + 400 > u_source.position[0]) begin
        target = u_source.stream_position[0][s] + 400;
      end
    end
    wait_position(0, target, 2 * occasion_estimate(1), "port 0 inside a stream");
    // test_mode rises for part of this reset, as for a scan capture, so the synchronizer passes rst_n
    assert_rst_n();
    test_mode = 1'b1;
    repeat (3) @(posedge clk);
    test_mode = 1'b0;
    release_rst_n(3);
    for (int p = 0; p < 4; p++) begin
      positions[p] = u_source.position[p];
    end
    first_processed = aligned_occasion(positions);
    $display("%s: rst_n inside a stream after hresetn; file occasion %0d is the first to be processed, with no roots",
             test_name, first_processed);
    sources_stop_before(first_processed + 2);
    consumed = u_sink.received.size();
    wait_core_started("empty transfer after rst_n with HELD clear");
    expect_setting(number_of(first_processed), SETTING_A, -1, "occasion after rst_n with HELD clear", matched);
    expect_setting(number_of(first_processed + 1), SETTING_A, -1, "second occasion after rst_n with HELD clear", matched);
    check_core_status(2, 0, 0, 0);
  endtask

  // rst_n pulses while port 0 is in stream 0 of occasion 1, ports 1 and 2 are finishing stream 3 of
  // occasion 0 and port 3 waits at its first beat, and all go on with occasion 2. Port 3 holds occasion 1
  // and the others occasion 2, so port 3 drops occasion 1. The case's last occasions are then sent again,
  // and a second pulse comes with port 3 inside stream 0 and the others waiting at the first beat of
  // stream 3, so that ports 0 to 2 drop an occasion.
  task automatic skew_and_pulse(int leader, int file_occasion, int laggard_beats, int late_port = -1);
    int positions [4];
    int processed;
    for (int p = 0; p < 4; p++) begin
      if (p != leader) begin
        u_source.stop_at[p] = u_source.position_of(p, file_occasion, 3) + ((p == late_port) ? 0 : laggard_beats);
      end
    end
    wait_position(leader, u_source.position_of(leader, file_occasion + 1, 0) + 420, cycle_limit,
                  $sformatf("port %0d inside stream 0 of file occasion %0d", leader, file_occasion + 1));
    // The other ports resume only once rst_n is low, so none of them takes its waiting beat before.
    assert_rst_n();
    for (int p = 0; p < 4; p++) begin
      if (p != leader) begin
        if (u_source.position[p] != u_source.stop_at[p]) begin
          fail($sformatf("port %0d at beat %0d, not %0d, at the reset", p, u_source.position[p], u_source.stop_at[p]));
        end
        u_source.stop_at[p] = u_source.count[p];
      end
    end
    release_rst_n(12);
    for (int p = 0; p < 4; p++) begin
      positions[p] = u_source.position[p];
    end
    processed = aligned_occasion(positions);
    $display("%s: rst_n with port %0d ahead; file occasion %0d (number %0d) is the first to be processed",
             test_name, leader, processed, number_of(processed));
    if (processed != file_occasion + 2) begin
      fail($sformatf("the bench expected file occasion %0d to be processed first, not %0d", file_occasion + 2, processed));
    end
  endtask

  task automatic test_skew_reset();
    int copy_reports;
    load_case("levels");
    append_copy(3);
    append_copy(4);
    append_copy(3);
    copy_reports = u_sink.expected.size();
    expect_copy(2, number_of(7));
    cycle_limit = 2 * case_estimate() + 150000;
    quiet_limit = 2 * block_roots_max() * ROOT_STREAM_CYCLES + 30000;
    u_sink.ready_percent = 80;
    u_sink.compare = 1;
    power_on_reset();
    wait_core_started("start");
    apply_block(0);
    fork
      follow_blocks();
    join_none
    sources_start(2);

    skew_and_pulse(0, 1, 700, 3);
    if (u_sink.received.size() != 0) begin
      fail($sformatf("%0d reports before the reset, though occasion 0 never loaded its stream 3", u_sink.received.size()));
    end
    u_sink.expect_next = u_sink.occasion_start(2);

    skew_and_pulse(3, 5, 0);
    if (u_sink.expect_next != copy_reports) begin
      fail($sformatf("%0d reports of occasions 2 and 3 came before the second reset, expected %0d",
                     u_sink.expect_next - u_sink.occasion_start(2), copy_reports - u_sink.occasion_start(2)));
    end
    u_sink.expect_next = copy_reports;
    wait_all_reports();
    check_core_status(1, 0, 0, 0);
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
      "workload": test_workload();
      "levels", "roots_u", "strong": test_case(test);
      // The sink takes one offer in twenty, so the dumps keep the report queue full and the end report
      // waits for room.
      "dump": test_case(test, 5);
      "zero": test_zero();
      "backpressure": test_backpressure();
      "order": test_order();
      "handoff": test_handoff();
      "ahb": test_ahb();
      "resets": test_resets();
      "skew_reset": test_skew_reset();
      default: fail($sformatf("unknown test '%s'", test));
    endcase
    finish_run();
  end

endmodule
