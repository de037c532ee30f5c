module prach_reset_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // REGISTER MAP
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] COMMIT = 12'h008;
  localparam logic [11:0] STATUS = 12'h00C;
  localparam logic [11:0] OCCASION = 12'h010;
  localparam logic [11:0] DETECT = 12'h014;
  localparam logic [11:0] CORE_STATUS = 12'h018;
  localparam logic [31:0] ID_VALUE = 32'h5052_4101;
  localparam logic [31:0] OCCASION_MASK = 32'h03FF_010F;
  localparam logic [31:0] DETECT_MASK = 32'h000F_FFFF;
  localparam int BUSY = 0;
  localparam int CORE_RESET = 1;
  localparam int HELD = 2;

  // CYCLE COUNTS
  localparam int BINS = 839;
  localparam int ROOT_STREAM_CYCLES = 12 * 847;
  localparam int STATUS_WAIT = 1000;         // CORE_STATUS is refreshed every few hundred nanoseconds
  localparam int RELEASE_LIMIT = 1000;       // held beats must move on long before this
  localparam int HOLD_LIMIT = 3 * 4 * BINS + 2000;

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

  // The fabric clock starts off phase, and 2.5 / 0.98 is no integer, so its edges walk through every phase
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

  prach_reset_source u_source (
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
  string step = "start";                     // the pulse case under way, for the messages
  int errors = 0;
  int rst_pulses = 0;
  int hresetn_pulses = 0;
  bit finishing = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40) begin
      $display("ERROR %s cycle %0d: %s: %s", test_name, cycle, step, text);
    end
  endfunction

  task automatic finish_run();
    if (finishing) begin
      return;
    end
    finishing = 1;
    $display("%s: %0d cycles, %0d reports, %0d rst_n pulses, %0d hresetn pulses, %0d errors", test_name, cycle,
             u_sink.received.size(), rst_pulses, hresetn_pulses, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // WATCHDOGS
  longint cycle_limit = 400000;
  longint quiet_limit = 30000;
  longint last_progress = 0;

  always @(posedge clk) begin
    if ((fft_valid & fft_ready) != 4'b0 || (rpt_valid && rpt_ready) || rst_n !== 1'b1) begin
      last_progress = cycle;
    end
    if (!finishing && cycle - last_progress > quiet_limit) begin
      fail($sformatf("watchdog: no beat or report taken for %0d cycles (fft ready %b, rpt_valid %b)", quiet_limit,
                     fft_ready, rpt_valid));
      finish_run();
    end
    if (!finishing && cycle > cycle_limit) begin
      fail($sformatf("watchdog: run exceeded %0d cycles", cycle_limit));
      finish_run();
    end
  end

  // OUTPUT RULES
  // The ports close at the first rising edge after a fall at least 0.9 of a period before it, at the
  // second after a fall less than half a period before it, and at either in between. A transfer may
  // complete at that edge and at none after it while the core is in reset. Up to the closing edge an offered report stays offered, and a port
  // that is 16 beats or more into a stream still takes the next beat, as it does outside resets (a port
  // can stall in the first few beats of a stream). The ports cannot open within four edges of the rise,
  // because the first configuration transfer crosses to hclk and back first. rpt_data may take its reset
  // value from the first edge after the fall.
  localparam int STREAM_BEATS_OPEN = 16;
  localparam real FIRST_EDGE_UNTIL = 0.10;   // fall phases, in periods after the rising edge
  localparam real SECOND_EDGE_AFTER = 0.50;
  bit clk_armed = 0;
  bit hclk_armed = 0;
  bit rst_fell = 0;
  bit rst_rose = 0;
  int fall_edges = 0;                        // edges since rst_n last fell, 1 at the first
  int rise_edges = 0;                        // edges since it rose again
  int close_first = 1;                       // edges after the fall at which the ports may close
  int close_last = 1;
  real fall_phase = 0.0;                     // of a period after the rising edge before the fall, to 0.001
  realtime clk_rise_time = 0.0;
  realtime fall_time = 0.0;
  realtime fall_edge_time = 0.0;             // the rising edge before the fall
  realtime rise_time = 0.0;
  int report_window = 0;
  int data_window = 0;
  logic previous_valid = 1'b0;
  logic previous_ready = 1'b0;
  logic [63:0] previous_data = '0;
  logic [3:0] previous_taken = '0;
  int stream_beats [4] = '{default: 0};      // beats taken since the last bin 0 on each port

  always @(negedge rst_n) begin
    rst_fell = 1;
    fall_time = $realtime;
    fall_edge_time = clk_rise_time;
    fall_phase = real'($rtoi(($realtime - clk_rise_time) / clk_period_ns * 1000.0 + 0.5)) / 1000.0;
    close_first = (fall_phase > SECOND_EDGE_AFTER) ? 2 : 1;
    close_last = (fall_phase <= FIRST_EDGE_UNTIL) ? 1 : 2;
  end

  always @(posedge rst_n) begin
    rst_rose = 1;
    rise_time = $realtime;
  end

  always @(posedge clk) begin
    clk_rise_time = $realtime;
    if (rst_fell) begin
      fall_edges = 1;
      rise_edges = 0;
      rst_fell = 0;
    end else if (fall_edges > 0) begin
      fall_edges++;
    end
    if (rst_rose) begin
      rise_edges = 1;
      rst_rose = 0;
    end else if (rise_edges > 0) begin
      rise_edges++;
    end
    if (clk_armed && fall_edges > close_last && (rst_n !== 1'b1 || rise_edges <= 4)) begin
      if (fft_ready !== 4'b0) begin
        fail($sformatf("fft ready %b at edge %0d after rst_n fell at %.2f of a period (%0d after it rose)", fft_ready,
                       fall_edges, fall_phase, rise_edges));
      end
      if (rpt_valid !== 1'b0) begin
        fail($sformatf("rpt_valid high at edge %0d after rst_n fell at %.2f of a period (%0d after it rose)",
                       fall_edges, fall_phase, rise_edges));
      end
    end
    if (clk_armed && fall_edges > 0 && fall_edges <= close_first) begin
      for (int p = 0; p < 4; p++) begin
        if (previous_taken[p] && fft_valid[p] === 1'b1 && fft_first[p] === 1'b0
            && stream_beats[p] >= STREAM_BEATS_OPEN && stream_beats[p] < BINS && fft_ready[p] !== 1'b1) begin
          fail($sformatf("port %0d not ready inside a stream at edge %0d after rst_n fell at %.2f of a period, %s%0d%s",
                         p, fall_edges, fall_phase, "which closes the ports at edge ", close_first,
                         (close_last > close_first) ? " or 2" : ""));
        end
      end
    end
    if (clk_armed) begin
      if ($isunknown({fft_ready, rpt_valid, rpt_data})) begin
        fail($sformatf("unknown output: fft ready %b rpt_valid %b rpt_data %h", fft_ready, rpt_valid, rpt_data));
      end
      if (scan_out !== 44'b0) begin
        fail($sformatf("scan_out %h in functional mode", scan_out));
      end
      if (report_window == 0 && previous_valid === 1'b1 && previous_ready !== 1'b1
          && (rpt_valid !== 1'b1 || rpt_data !== previous_data)) begin
        fail($sformatf("report %016x withdrawn or changed before it was taken", previous_data));
      end
      if (data_window == 0 && rpt_valid === 1'b0 && rpt_data !== previous_data) begin
        fail($sformatf("rpt_data changed from %016x to %016x while rpt_valid is low", previous_data, rpt_data));
      end
    end
    if (!clk_armed || (fall_edges >= close_first && (rst_n !== 1'b1 || fall_edges <= close_last))) begin
      report_window = 16;
    end else if (report_window > 0) begin
      report_window--;
    end
    if (!clk_armed || rst_n !== 1'b1 || fall_edges == 1) begin
      data_window = 16;
    end else if (data_window > 0) begin
      data_window--;
    end
    for (int p = 0; p < 4; p++) begin
      previous_taken[p] = fft_valid[p] === 1'b1 && fft_ready[p] === 1'b1;
      if (previous_taken[p]) begin
        stream_beats[p] = (fft_first[p] === 1'b1) ? 1 : stream_beats[p] + 1;
      end
    end
    previous_valid = rpt_valid;
    previous_ready = rpt_ready;
    previous_data = rpt_data;
  end

  // AHB RESPONSES
  // Zero wait states: hreadyout is low only in the first cycle of the two-cycle ERROR response.
  always @(posedge hclk) begin
    if (hclk_armed && $isunknown({ahb_hreadyout, ahb_hresp, ahb_hrdata})) begin
      fail($sformatf("unknown AHB output: hreadyout %b hresp %b hrdata %h", ahb_hreadyout, ahb_hresp, ahb_hrdata));
    end
  end

  // AHB ACCESS
  function automatic void check_responses(string what);
    for (int i = 0; i < u_ahb.count; i++) begin
      if (u_ahb.slot_waits[i] != 0 || u_ahb.slot_resp[i] !== 1'b0) begin
        fail($sformatf("%s: transfer %0d to %03x got %0d wait cycles and hresp %b, expected OKAY with no wait", what, i,
                       u_ahb.slot_address[i], u_ahb.slot_waits[i], u_ahb.slot_resp[i]));
      end
    end
  endfunction

  task automatic ahb_read(logic [11:0] address, output logic [31:0] value);
    u_ahb.clear();
    u_ahb.add(0, address, 32'h0);
    u_ahb.run();
    check_responses($sformatf("read %03x", address));
    value = u_ahb.slot_rdata[0];
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] value);
    u_ahb.clear();
    u_ahb.add(1, address, value);
    u_ahb.run();
    check_responses($sformatf("write %03x", address));
  endtask

  task automatic wait_status(int field, logic value, int limit, string what);
    logic [31:0] status;
    for (int i = 0; i < limit; i++) begin
      ahb_read(STATUS, status);
      if (status[field] === value) begin
        return;
      end
    end
    fail($sformatf("%s: STATUS bit %0d not %b after %0d reads (STATUS %08x)", what, field, value, limit, status));
  endtask

  // CASE FILES
  // The case's spectra are sent again and again, and each occasion's reports are the model's with the
  // occasion number of the slot. Block 0 of the case's configuration serves every occasion.
  localparam int CONFIG_CASE = 0;
  localparam int CONFIG_EMPTY = 1;           // no roots, as after a reset with HELD clear
  int case_occasions = 0;
  logic [63:0] case_words [$];
  int case_first_word [8];
  int case_word_count [8];
  logic [11:0] config_address [$];
  logic [31:0] config_value [$];

  task automatic load_case(string name);
    string path;
    string line;
    int descriptor;
    int block;
    logic [11:0] address;
    logic [31:0] value;
    int occasion_index;
    path = {"tests/cases/", name, "/"};
    for (int p = 0; p < 4; p++) begin
      int loaded;
      loaded = u_source.load(p, $sformatf("%sfft%0d.hex", path, p));
      if (loaded == 0 || (p > 0 && loaded != case_occasions)) begin
        fail($sformatf("case file %sfft%0d.hex is missing or not whole streams", path, p));
        finish_run();
      end
      case_occasions = loaded;
    end
    u_source.occasions = case_occasions;
    if (!u_sink.load({path, "expect.hex"})) begin
      fail($sformatf("case file %sexpect.hex is missing or empty", path));
      finish_run();
    end
    case_words.delete();
    occasion_index = 0;
    case_first_word[0] = 0;
    foreach (u_sink.expected[i]) begin
      case_words.push_back(u_sink.expected[i]);
      if (u_sink.expected[i][63:62] == 2'd2 && occasion_index < case_occasions) begin
        case_word_count[occasion_index] = i + 1 - case_first_word[occasion_index];
        occasion_index++;
        if (occasion_index < 8) begin
          case_first_word[occasion_index] = i + 1;
        end
      end
    end
    u_sink.expected.delete();
    if (occasion_index != case_occasions) begin
      fail($sformatf("%sexpect.hex closes %0d occasions, the spectra hold %0d", path, occasion_index, case_occasions));
      finish_run();
    end
    descriptor = $fopen({path, "config.txt"}, "r");
    if (descriptor == 0) begin
      fail($sformatf("case file %sconfig.txt is missing", path));
      finish_run();
    end
    block = 0;
    config_address.delete();
    config_value.delete();
    while (!$feof(descriptor)) begin
      line = "";
      void'($fgets(line, descriptor));
      if (line.len() >= 8 && line.substr(0, 7) == "occasion") begin
        void'($sscanf(line, "occasion %d", block));
      end else if (block == 0 && !(line.len() >= 6 && line.substr(0, 5) == "commit") &&
                   $sscanf(line, "%h %h", address, value) == 2) begin
        config_address.push_back(address);
        config_value.push_back(value);
      end
    end
    $fclose(descriptor);
    if (config_address.size() == 0) begin
      fail({path, "config.txt holds no register write for occasion 0"});
      finish_run();
    end
    $display("%s: case %s, %0d occasions of spectra sent again and again", test_name, name, case_occasions);
  endtask

  // CONFIGURATION
  int held_config = CONFIG_EMPTY;            // what the hold set carries
  bit held = 0;                              // STATUS.HELD as the bench expects it
  logic [31:0] staged_occasion = '0;         // OCCASION as it reads back
  realtime transfer_time = 0.0;              // last rise of either reset, or the end of a commit

  task automatic write_config(int kind);
    u_ahb.clear();
    for (int i = 0; i < config_address.size(); i++) begin
      logic [31:0] value;
      value = config_value[i];
      if (kind == CONFIG_EMPTY && config_address[i] == OCCASION) begin
        value[3:0] = 4'd0;
      end
      if (config_address[i] == OCCASION) begin
        staged_occasion = value & OCCASION_MASK;
      end
      u_ahb.add(1, config_address[i], value);
      if (u_ahb.count == 8 || i == config_address.size() - 1) begin
        u_ahb.run();
        check_responses("configuration writes");
        u_ahb.clear();
      end
    end
  endtask

  task automatic commit_config(int kind);
    write_config(kind);
    wait_status(BUSY, 1'b0, 4000, "before a commit");
    ahb_write(COMMIT, 32'h1);
    wait_status(BUSY, 1'b0, 4000, "commit");
    transfer_time = $realtime;
    held = 1;
    held_config = kind;
  endtask

  // EXPECTED REPORTS
  // After each rst_n the bench predicts the first occasion slot that the ports go on with; the reports that
  // follow must be those of that slot and the ones after it, in order. A reset may cut an occasion short.
  int epoch_slot = 0;                        // first slot processed since the last rst_n
  int epoch_config = CONFIG_EMPTY;
  logic [63:0] wanted [$];
  int wanted_next = 0;
  int wanted_slot = 0;                       // next slot whose reports join the list
  int checked = 0;                           // received reports already compared
  int ends_seen = 0;                         // end reports since the last rst_n

  function automatic logic [63:0] number_word(logic [63:0] word, int slot);
    if (word[63:62] != 2'd3) begin
      word[61:60] = 2'(slot % 4);
    end
    return word;
  endfunction

  function automatic void add_wanted(int slot);
    int occasion_index;
    logic [63:0] last;
    occasion_index = slot % case_occasions;
    last = case_words[case_first_word[occasion_index] + case_word_count[occasion_index] - 1];
    if (epoch_config == CONFIG_CASE) begin
      for (int i = 0; i < case_word_count[occasion_index]; i++) begin
        wanted.push_back(number_word(case_words[case_first_word[occasion_index] + i], slot));
      end
    end else begin
      wanted.push_back({2'd2, 2'(slot % 4), 4'd0, 8'd0, 3'd0, last[44:0]});
    end
  endfunction

  function automatic void check_reports();
    while (checked < u_sink.received.size()) begin
      logic [63:0] word;
      word = u_sink.received[checked];
      checked++;
      while (wanted_next >= wanted.size()) begin
        add_wanted(wanted_slot);
        wanted_slot++;
      end
      if (word !== wanted[wanted_next]) begin
        fail($sformatf("report %0d after the reset expected %016x (%s) seen %016x (%s)", wanted_next, wanted[wanted_next],
                       u_sink.describe(wanted[wanted_next]), word, u_sink.describe(word)));
      end
      wanted_next++;
      if (word[63:62] == 2'd2) begin
        ends_seen++;
      end
    end
  endfunction

  always @(posedge clk) begin
    check_reports();
  end

  // ALIGNMENT AFTER RESET
  // The first stream start that a port sees after rst_n is the beat on offer if it is a bin 0, else the
  // next stream's. The port holds the first stream start with another number, which is stream 0 of the
  // slot after that one, and the ports go on with the latest slot held.
  function automatic int held_slot(int p);
    int start_slot;
    if (u_source.beat[p] == 0 || u_source.partial[p] || u_source.index[p] < 3) begin
      start_slot = u_source.slot[p];
    end else begin
      start_slot = u_source.slot[p] + 1;
    end
    return start_slot + 1;
  endfunction

  function automatic void begin_epoch();
    int latest;
    int earliest;
    latest = held_slot(0);
    earliest = latest;
    for (int p = 1; p < 4; p++) begin
      if (held_slot(p) > latest) begin
        latest = held_slot(p);
      end
      if (held_slot(p) < earliest) begin
        earliest = held_slot(p);
      end
    end
    if (latest - earliest > 1) begin
      fail($sformatf("the ports stand more than one occasion apart (slots %0d to %0d)", earliest, latest));
    end
    check_reports();
    epoch_slot = latest;
    epoch_config = held ? held_config : CONFIG_EMPTY;
    wanted.delete();
    wanted_next = 0;
    wanted_slot = latest;
    ends_seen = 0;
  endfunction

  // WAITS
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
    #0.1ns;
  endtask

  // cycle stands one past the edge just passed, so this returns just after the edge that follows edge number
  task automatic wait_edge(longint number);
    while (cycle <= number) begin
      @(posedge clk);
      #0.1ns;
    end
  endtask

  function automatic longint all_started(int slot);
    longint latest;
    latest = 0;
    for (int p = 0; p < 4; p++) begin
      if (u_source.start_cycle[p][slot] < 0) begin
        return -1;
      end
      if (u_source.start_cycle[p][slot] > latest) begin
        latest = u_source.start_cycle[p][slot];
      end
    end
    return latest;
  endfunction

  function automatic longint all_ended(int slot);
    longint latest;
    latest = 0;
    for (int p = 0; p < 4; p++) begin
      if (u_source.end_cycle[p][slot] < 0) begin
        return -1;
      end
      if (u_source.end_cycle[p][slot] > latest) begin
        latest = u_source.end_cycle[p][slot];
      end
    end
    return latest;
  endfunction

  task automatic wait_hold(output longint start);
    longint begin_cycle;
    begin_cycle = cycle;
    start = all_started(epoch_slot);
    while (start < 0 && cycle - begin_cycle < longint'(HOLD_LIMIT)) begin
      wait_cycles(1);
      start = all_started(epoch_slot);
    end
    if (start < 0) begin
      fail($sformatf("not every port reached bin 0 of occasion slot %0d within %0d cycles (fft ready %b)", epoch_slot,
                     HOLD_LIMIT, fft_ready));
    end
  endtask

  function automatic bit moved_on(int slot);
    for (int p = 0; p < 4; p++) begin
      if (!(u_source.taken_slot[p] > slot ||
            (u_source.taken_slot[p] == slot && (u_source.taken_index[p] > 0 || u_source.taken_beat[p] >= 16)))) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // The ports must leave the alignment hold and take the held occasion's beats
  task automatic wait_release(output bit released);
    longint start;
    wait_hold(start);
    released = 0;
    if (start < 0) begin
      return;
    end
    while (!moved_on(epoch_slot) && cycle - start < longint'(RELEASE_LIMIT)) begin
      wait_cycles(1);
    end
    released = moved_on(epoch_slot);
    if (!released) begin
      fail($sformatf("ports still hold for alignment %0d cycles after every port took bin 0 of occasion slot %0d (fft ready %b, last beats %0d %0d %0d %0d)",
                     RELEASE_LIMIT, epoch_slot, fft_ready, u_source.taken_beat[0], u_source.taken_beat[1],
                     u_source.taken_beat[2], u_source.taken_beat[3]));
    end
  endtask

  task automatic wait_end(int slot, int limit, output bit closed);
    longint start;
    start = cycle;
    while (ends_seen < slot - epoch_slot + 1 && cycle - start < longint'(limit)) begin
      wait_cycles(1);
    end
    closed = ends_seen >= slot - epoch_slot + 1;
    if (!closed) begin
      fail($sformatf("no end report of occasion slot %0d within %0d cycles (%0d end reports since the reset)", slot, limit,
                     ends_seen));
    end
  endtask

  // CORE_STATUS
  task automatic check_core_status(int occasions, bit check_aligned, bit aligned, string what);
    logic [31:0] value;
    logic [31:0] expected;
    logic [31:0] mask;
    ahb_read(CORE_STATUS, value);
    expected = {11'b0, aligned, 4'd0, 4'd0, 4'd0, 8'(occasions)};
    mask = check_aligned ? 32'hFFFF_FFFF : 32'hFFEF_FFFF;
    if ((value & mask) !== (expected & mask)) begin
      string wanted_aligned;
      wanted_aligned = "";
      if (check_aligned) begin
        wanted_aligned = aligned ? ", aligned" : ", not aligned";
      end
      fail($sformatf("%s: CORE_STATUS %08x (occasions %0d short %0d long %0d mixed %0d aligned %0d), expected occasions %0d, no errors%s",
                     what, value, value[7:0], value[11:8], value[15:12], value[19:16], value[20], occasions,
                     wanted_aligned));
    end
  endtask

  // RESETS
  // A transfer still under way when rst_n falls is taken again as soon as the core leaves reset, and
  // CORE_RESET can then clear within a few hclk cycles
  localparam real TRANSFER_CLEAR_NS = 200.0;
  int access_number = 0;
  bit transfer_clear = 0;                    // no transfer was under way when rst_n last fell

  always @(posedge rst_n or posedge hresetn) begin
    transfer_time = $realtime;
  end

  always @(negedge rst_n) begin
    transfer_clear = $realtime - transfer_time > TRANSFER_CLEAR_NS;
  end

  // CORE_STATUS may show the old counts, and STATUS.CORE_RESET may read 0, for four hclk cycles after rst_n
  // falls. The last two reads of the list come later than that. After a fall clear of any transfer the last
  // read must still find CORE_RESET set, because a new transfer takes longer to cross both ways.
  task automatic first_access_after_rst_n();
    logic [31:0] marker;
    access_number++;
    marker = 32'h0005_0000 | 32'(access_number);
    u_ahb.clear();
    u_ahb.add(1, DETECT, marker);
    u_ahb.add(0, DETECT, 32'h0);
    u_ahb.add(0, ID, 32'h0);
    u_ahb.add(0, CORE_STATUS, 32'h0);
    u_ahb.add(0, CORE_STATUS, 32'h0);
    u_ahb.add(0, STATUS, 32'h0);
    u_ahb.run(1);
    check_responses("accesses in the first hclk cycles after rst_n rises");
    if (u_ahb.slot_rdata[1] !== (marker & DETECT_MASK) || u_ahb.slot_rdata[2] !== ID_VALUE) begin
      fail($sformatf("after rst_n rises: DETECT read %08x, ID %08x, expected %08x and %08x", u_ahb.slot_rdata[1],
                     u_ahb.slot_rdata[2], marker & DETECT_MASK, ID_VALUE));
    end
    if (u_ahb.slot_rdata[4] !== 32'h0) begin
      fail($sformatf("CORE_STATUS %08x four hclk cycles after rst_n fell, expected 0", u_ahb.slot_rdata[4]));
    end
    if (transfer_clear && u_ahb.slot_rdata[5][CORE_RESET] !== 1'b1) begin
      fail($sformatf("STATUS %08x five hclk cycles after rst_n fell, expected CORE_RESET", u_ahb.slot_rdata[5]));
    end
  endtask

  // rst_n falls at fall_at of a period after the edge just passed and rises at rise_at of a period after the
  // last edge that it spans. The ports are read at the second edge after the fall, when none may move.
  task automatic pulse_rst_n(int edges, real fall_at, real rise_at);
    longint fall_cycle;
    rst_pulses++;
    if (edges == 0 && rise_at < fall_at + 0.1) begin
      rise_at = fall_at + 0.25;
    end
    if (edges == 0 && rise_at > 0.98) begin
      rise_at = (1.0 + fall_at) / 2.0;
    end
    #(clk_period_ns * fall_at * 1ns - 0.1ns);
    rst_n = 1'b0;
    fall_cycle = cycle;
    fork
      begin
        if (edges == 0) begin
          #(clk_period_ns * (rise_at - fall_at) * 1ns);
        end else begin
          repeat (edges) @(posedge clk);
          #(clk_period_ns * rise_at * 1ns);
        end
        rst_n = 1'b1;
        first_access_after_rst_n();
      end
      begin
        wait_edge(fall_cycle + 1);
        begin_epoch();
      end
    join
    $display("%s cycle %0d: %s; the ports go on with slot %0d", test_name, cycle, step, epoch_slot);
  endtask

  // hresetn falls and rises 50 ps after hclk edges, as the system releases it on hclk; a pulse of no edge
  // rises in the middle of the cycle. The first access follows at once.
  task automatic pulse_hresetn(int edges);
    logic [31:0] marker;
    logic [31:0] status;
    hresetn_pulses++;
    @(posedge hclk);
    #0.05ns;
    hresetn = 1'b0;
    if (edges == 0) begin
      #1.2ns;
    end else begin
      repeat (edges) @(posedge hclk);
      #0.05ns;
    end
    hresetn = 1'b1;
    access_number++;
    marker = 32'h000A_0000 | 32'(access_number);
    u_ahb.clear();
    u_ahb.add(1, DETECT, marker);
    u_ahb.add(0, DETECT, 32'h0);
    u_ahb.add(0, OCCASION, 32'h0);
    u_ahb.add(0, STATUS, 32'h0);
    u_ahb.run(1);
    check_responses("accesses in the first hclk cycle after hresetn rises");
    status = u_ahb.slot_rdata[3];
    if (u_ahb.slot_rdata[1] !== (marker & DETECT_MASK)) begin
      fail($sformatf("write in the first cycle after hresetn rises: DETECT read %08x, expected %08x", u_ahb.slot_rdata[1],
                     marker & DETECT_MASK));
    end
    // A pulse that spans no hclk edge has no effect
    if (edges > 0) begin
      held = 0;
      staged_occasion = '0;
    end
    if (u_ahb.slot_rdata[2] !== staged_occasion || status[HELD] !== held) begin
      fail($sformatf("after hresetn of %0d edges: OCCASION %08x, HELD %b, expected %08x and %b", edges, u_ahb.slot_rdata[2],
                     status[HELD], staged_occasion, held));
    end
  endtask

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
    held = 0;
    wait_status(CORE_RESET, 1'b0, 4000, "core start after power-on");
    wait_status(BUSY, 1'b0, 4000, "core start after power-on");
  endtask

  task automatic sources_start();
    wait_cycles(1);
    begin_epoch();
    for (int p = 0; p < 4; p++) begin
      u_source.running[p] = 1;
    end
  endtask

  // MID-TRAFFIC PULSES
  localparam int AFTER_SHORT = 0;            // just after the first beat that ends a short stream
  localparam int AFTER_LONG = 1;             // just after the first beat too many of a stream
  localparam int OCCASION_END = 2;           // after the last beat of an occasion, as its end report forms
  localparam int MID_STREAM = 3;

  function automatic string kind_name(int kind);
    case (kind)
      AFTER_SHORT: return "after a short stream";
      AFTER_LONG: return "after a long stream";
      OCCASION_END: return "after an occasion's last beat";
      default: return "inside a stream";
    endcase
  endfunction

  // The pulse falls delay edges after the event
  task automatic traffic_pulse(int kind, int port, int delay, int edges, real fall_at, real rise_at);
    longint event_cycle;
    longint start;
    event_cycle = -1;
    start = cycle;
    case (kind)
      AFTER_SHORT, AFTER_LONG: begin
        longint previous_error;
        previous_error = u_source.error_cycle[port];
        if (kind == AFTER_SHORT) begin
          u_source.short_length[port] = 40 + 17 * port;
        end else begin
          u_source.long_extra[port] = 2;
        end
        while (u_source.error_cycle[port] == previous_error && cycle - start < 3 * BINS) begin
          wait_cycles(1);
        end
        if (u_source.error_cycle[port] != previous_error) begin
          event_cycle = u_source.error_cycle[port];
        end
      end
      OCCASION_END: begin
        int slot;
        slot = u_source.taken_slot[0];
        event_cycle = all_ended(slot);
        while (event_cycle < 0 && cycle - start < 5 * BINS) begin
          wait_cycles(1);
          event_cycle = all_ended(slot);
        end
      end
      default: begin
        int target;
        target = 100 + delay;
        while (!(u_source.taken_beat[port] >= target && u_source.taken_beat[port] < target + 8) && cycle - start < 3 * BINS) begin
          wait_cycles(1);
        end
        event_cycle = cycle - 1;
        delay = 0;
      end
    endcase
    if (event_cycle < 0) begin
      fail($sformatf("no traffic to pulse in (%s on port %0d)", kind_name(kind), port));
      event_cycle = cycle - 1;
      delay = 0;
    end
    if (cycle - 1 > event_cycle + longint'(delay)) begin
      fail($sformatf("the bench reached the pulse point too late (%s on port %0d)", kind_name(kind), port));
    end
    wait_edge(event_cycle + longint'(delay));
    pulse_rst_n(edges, fall_at, rise_at);
  endtask

  // RUNS
  // rst_n pulses of one width at every phase of the alignment window. Between them a pulse of another width
  // comes just after a marker error on one port, and the core's counters must read zero after it. Over the
  // five runs every width meets every delay after both kinds of error.
  localparam int WINDOW_PHASES = 10;

  task automatic test_align(int width);
    bit released;
    bit closed;
    longint start;
    load_case("strong");
    cycle_limit = 200000;
    power_on_reset();
    commit_config(CONFIG_EMPTY);
    sources_start();
    for (int phase = 0; phase < WINDOW_PHASES; phase++) begin
      int kind;
      int delay;
      int edges;
      int port;
      real fall_at;
      real rise_at;

      // WINDOW
      wait_hold(start);
      step = $sformatf("rst_n of %0d edges %0d cycles after the last port's held bin 0 of slot %0d", width, phase, epoch_slot);
      fall_at = 0.2 + 0.05 * ((phase * 3) % 9);
      rise_at = 0.25 + 0.1 * (phase % 6);
      if (cycle - 1 > start + longint'(phase)) begin
        fail("the bench reached the alignment window too late");
      end
      wait_edge(start + longint'(phase));
      pulse_rst_n(width, fall_at, rise_at);

      // TRAFFIC RESUMES
      wait_release(released);
      if (released) begin
        wait_end(epoch_slot, 4 * BINS + 2000, closed);
        wait_cycles(STATUS_WAIT);
        check_core_status(ends_seen, 1, 1, "after the occasion that follows");
      end

      // MARKER ERROR
      kind = released ? phase % 2 : MID_STREAM;
      delay = phase / 2;
      edges = (width + phase) % 5;
      port = (width + phase) % 4;
      step = (kind == MID_STREAM) ? $sformatf("rst_n of %0d edges inside a stream on port %0d", edges, port)
                                  : $sformatf("rst_n of %0d edges %0d cycles %s on port %0d", edges, delay, kind_name(kind), port);
      traffic_pulse(kind, port, delay, edges, 0.25 + 0.1 * (phase % 5), 0.35 + 0.1 * (phase % 4));
      wait_cycles(STATUS_WAIT);
      check_core_status(0, 0, 0, "after the reset");
    end
    step = "end of the run";
    wait_release(released);
    wait_end(epoch_slot, 4 * BINS + 2000, closed);
  endtask

  // rst_n pulses of one width through alignment windows in which the ports take bin 0 of the held slot at
  // different cycles. The phase counts from the first port's bin 0 to seven cycles after the last port's,
  // every phase for skews of 1, 2 and 5 cycles and a sample for a skew of 1500 cycles. One port comes
  // late, one early, or one early and one late with the others between, and the port changes from pulse
  // to pulse. Between windows a pulse of another width falls inside a stream.
  localparam int LATE = 0;
  localparam int EARLY = 1;
  localparam int SPREAD = 2;
  localparam int SKEW_SIZES = 4;
  localparam int LARGE_SKEW = 1500;
  localparam int SKEW_AFTER = 7;
  localparam int LARGE_PHASES = 9;

  function automatic int skew_of(int size);
    case (size)
      0: return 1;
      1: return 2;
      2: return 5;
      default: return LARGE_SKEW;
    endcase
  endfunction

  function automatic int large_phase(int number);
    case (number)
      0: return 0;
      1: return 1;
      2: return LARGE_SKEW / 2;
      3: return LARGE_SKEW - 1;
      4: return LARGE_SKEW;
      5: return LARGE_SKEW + 1;
      6: return LARGE_SKEW + 2;
      7: return LARGE_SKEW + 4;
      default: return LARGE_SKEW + SKEW_AFTER;
    endcase
  endfunction

  // Bin 0 of the held slot reaches port p stagger[p] cycles after the earliest port
  task automatic set_stagger(int kind, int port, int skew);
    for (int p = 0; p < 4; p++) begin
      u_source.stagger[p] = (kind == EARLY) ? skew : 0;
    end
    case (kind)
      LATE: u_source.stagger[port] = skew;
      EARLY: u_source.stagger[port] = 0;
      SPREAD: begin
        u_source.stagger[(port + 1) % 4] = skew;
        u_source.stagger[(port + 2) % 4] = skew / 2;
        u_source.stagger[(port + 3) % 4] = (skew + 1) / 2;
      end
    endcase
    u_source.stagger_met = -1;
    u_source.stagger_slot = epoch_slot;
  endtask

  function automatic longint first_started(int slot);
    longint earliest;
    earliest = -1;
    for (int p = 0; p < 4; p++) begin
      if (u_source.start_cycle[p][slot] >= 0 && (earliest < 0 || u_source.start_cycle[p][slot] < earliest)) begin
        earliest = u_source.start_cycle[p][slot];
      end
    end
    return earliest;
  endfunction

  task automatic test_skew(int width);
    bit released;
    bit closed;
    int number;
    number = 0;
    load_case("strong");
    cycle_limit = 600000;
    power_on_reset();
    commit_config(CONFIG_EMPTY);
    sources_start();
    for (int size = 0; size < SKEW_SIZES; size++) begin
      int skew;
      int phases;
      skew = skew_of(size);
      phases = (skew == LARGE_SKEW) ? LARGE_PHASES : skew + SKEW_AFTER + 1;
      for (int count = 0; count < phases; count++) begin
        int phase;
        int kind;
        int port;
        int edges;
        longint first;
        longint begin_cycle;

        // SKEWED WINDOW
        phase = (skew == LARGE_SKEW) ? large_phase(count) : count;
        kind = count % 3;
        port = (count + width) % 4;
        set_stagger(kind, port, skew);
        begin_cycle = cycle;
        first = first_started(epoch_slot);
        while (first < 0 && cycle - begin_cycle < longint'(HOLD_LIMIT)) begin
          wait_cycles(1);
          first = first_started(epoch_slot);
        end
        step = $sformatf("rst_n of %0d edges %0d cycles after the first port's held bin 0 of slot %0d (bin 0 at +%0d +%0d +%0d +%0d on ports 0 to 3)",
                         width, phase, epoch_slot, u_source.stagger[0], u_source.stagger[1], u_source.stagger[2],
                         u_source.stagger[3]);
        if (first < 0) begin
          fail($sformatf("no port reached bin 0 of occasion slot %0d within %0d cycles", epoch_slot, HOLD_LIMIT));
          finish_run();
        end
        if (cycle - 1 > first + longint'(phase)) begin
          fail("the bench reached the alignment window too late");
        end
        wait_edge(first + longint'(phase));
        for (int p = 0; p < 4; p++) begin
          if (u_source.stagger[p] <= phase && u_source.start_cycle[p][epoch_slot] != first + longint'(u_source.stagger[p])) begin
            fail($sformatf("port %0d took bin 0 at +%0d, not at +%0d", p, u_source.start_cycle[p][epoch_slot] - first,
                           u_source.stagger[p]));
          end
        end
        pulse_rst_n(width, 0.2 + 0.05 * ((number * 3) % 9), 0.25 + 0.1 * (number % 6));

        // TRAFFIC RESUMES
        wait_release(released);
        if (released) begin
          wait_end(epoch_slot, 4 * BINS + 2000, closed);
          wait_cycles(STATUS_WAIT);
          check_core_status(ends_seen, 1, 1, "after the occasion that follows");
        end

        // NEXT WINDOW
        edges = (width + number + 1) % 5;
        port = number % 4;
        step = $sformatf("rst_n of %0d edges inside a stream on port %0d", edges, port);
        traffic_pulse(MID_STREAM, port, 0, edges, 0.25 + 0.1 * (number % 5), 0.35 + 0.1 * (number % 4));
        number++;
      end
    end
    step = "end of the run";
    wait_release(released);
    wait_end(epoch_slot, 4 * BINS + 2000, closed);
  endtask

  // hresetn pulses of every width at hclk edges through the alignment window, in traffic, and during the
  // configuration transfer that follows an rst_n pulse. The core must go on untouched each time, its
  // counters included, and the first access after each rise must be taken.
  localparam int HRESETN_PHASES = 4;

  task automatic test_hresetn();
    bit released;
    bit closed;
    longint start;
    load_case("strong");
    cycle_limit = 250000;
    power_on_reset();
    commit_config(CONFIG_EMPTY);
    sources_start();
    for (int number = 0; number < 5 * HRESETN_PHASES; number++) begin
      int edges;
      int phase;
      int kind;
      int delay;

      // WINDOW
      edges = number % 5;
      phase = number / 5;
      wait_hold(start);
      step = $sformatf("hresetn of %0d edges from hclk edge %0d after the last port's held bin 0 of slot %0d", edges,
                       phase + 1, epoch_slot);
      if (cycle - 1 > start) begin
        fail("the bench reached the alignment window too late");
      end
      wait_edge(start);
      repeat (phase) @(posedge hclk);
      pulse_hresetn(edges);
      commit_config(CONFIG_EMPTY);

      // THE HELD OCCASION GOES ON
      wait_release(released);
      if (released) begin
        wait_end(epoch_slot, 4 * BINS + 2000, closed);
        wait_cycles(STATUS_WAIT);
        check_core_status(ends_seen, 1, 1, "after the occasion that follows");
      end

      // IN TRAFFIC
      edges = (number + 2) % 5;
      step = $sformatf("hresetn of %0d edges in traffic", edges);
      wait_cycles(20 + 29 * number);
      pulse_hresetn(edges);
      commit_config(CONFIG_EMPTY);
      wait_cycles(STATUS_WAIT);
      check_core_status(ends_seen, released, 1, "after hresetn alone");

      // RST_N AT THE END OF AN OCCASION, THEN HRESETN DURING THE TRANSFER
      kind = released ? ((number % 2 == 0) ? OCCASION_END : MID_STREAM) : MID_STREAM;
      delay = (kind == OCCASION_END) ? 5 * (number / 2) : 37 * number % 600;
      edges = (number + 4) % 5;
      step = (kind == MID_STREAM) ? $sformatf("rst_n of %0d edges inside a stream on port 0", edges)
                                  : $sformatf("rst_n of %0d edges %0d cycles %s", edges, delay, kind_name(kind));
      traffic_pulse(kind, 0, delay, edges, 0.45, 0.55);
      edges = (number + 1) % 5;
      step = $sformatf("hresetn of %0d edges %0d hclk edges after the first access that follows rst_n", edges, number % 5);
      repeat (number % 5) @(posedge hclk);
      pulse_hresetn(edges);
      commit_config(CONFIG_EMPTY);
      wait_cycles(STATUS_WAIT);
      check_core_status(0, 0, 0, "after rst_n and hresetn");
    end
    step = "end of the run";
    wait_release(released);
    wait_end(epoch_slot, 4 * BINS + 2000, closed);
  endtask

  // rst_n and hresetn pulses in traffic with the case's own configuration, three widths a run: in a stream's
  // passes, as the last stream's passes end, while the first report of an occasion is offered, in the middle
  // of a report burst and while the end report is offered. Each rst_n pulse is followed by a whole occasion
  // whose reports must be the model's, with an hresetn pulse in its passes.
  localparam int TRAFFIC_PULSES = 3;

  task automatic wait_offer(int reports, int type_wanted, int limit);
    longint begin_cycle;
    begin_cycle = cycle;
    while (!(rpt_valid === 1'b1 && wanted_next >= reports && (type_wanted == 0 || rpt_data[63:62] == 2'(type_wanted))) &&
           cycle - begin_cycle < longint'(limit)) begin
      wait_cycles(1);
    end
    if (rpt_valid !== 1'b1) begin
      fail($sformatf("no report offered within %0d cycles", limit));
    end
  endtask

  task automatic test_traffic(string name, int ready_percent, int first_width, int first_point, int burst);
    bit released;
    bit closed;
    load_case(name);
    cycle_limit = 500000;
    quiet_limit = 2 * ROOT_STREAM_CYCLES + 30000;
    u_sink.ready_percent = ready_percent;
    power_on_reset();
    commit_config(CONFIG_CASE);
    sources_start();
    for (int number = 0; number < TRAFFIC_PULSES; number++) begin
      int edges;
      int point;
      int slot;
      edges = (first_width + 2 * number) % 5;
      point = (first_point + number) % 5;

      // A WHOLE OCCASION, WITH HRESETN IN ITS PASSES
      wait_release(released);
      slot = epoch_slot;
      step = $sformatf("hresetn of %0d edges in the passes of slot %0d", edges, slot);
      wait_cycles(4000 + 6000 * number);
      pulse_hresetn(edges);
      commit_config(CONFIG_CASE);
      wait_end(slot, 8 * ROOT_STREAM_CYCLES, closed);
      wait_cycles(STATUS_WAIT);
      check_core_status(ends_seen, 1, 1, "after the occasion");

      // RST_N IN THE NEXT ONE
      slot++;
      case (point)
        0: begin
          step = $sformatf("rst_n of %0d edges in the passes of slot %0d", edges, slot);
          wait_cycles(6000);
        end
        1: begin
          step = $sformatf("rst_n of %0d edges as the passes of slot %0d end", edges, slot);
          wait_cycles(3 * ROOT_STREAM_CYCLES);
        end
        2: begin
          step = $sformatf("rst_n of %0d edges while the first report of slot %0d is offered", edges, slot);
          wait_offer(wanted_next, 0, 8 * ROOT_STREAM_CYCLES);
        end
        3: begin
          step = $sformatf("rst_n of %0d edges after %0d reports of slot %0d", edges, burst, slot);
          wait_offer(wanted_next + burst, 0, 8 * ROOT_STREAM_CYCLES);
        end
        default: begin
          step = $sformatf("rst_n of %0d edges while the end report of slot %0d is offered", edges, slot);
          wait_offer(wanted_next, 2, 8 * ROOT_STREAM_CYCLES);
        end
      endcase
      pulse_rst_n(edges, 0.3, 0.6);
    end
    step = "end of the run";
    wait_release(released);
    wait_end(epoch_slot, 8 * ROOT_STREAM_CYCLES, closed);
    wait_cycles(STATUS_WAIT);
    check_core_status(ends_seen, 1, 1, "at the end");
  endtask

  // With roots a port stalls while both banks hold streams and takes bin 0 of the next stream once the
  // last pass of the oldest one has started. The slices' pass-done bit for the pass before it is loaded
  // at their boundary nine edges after that transfer. rst_n pulses of 0 and 1 edges falling 6 to 9 cycles
  // after it catch that bit in the status stages when the sequencer restarts (after 7 and 8 cycles for 0
  // edges, after 7 for 1 edge). Counted, the bit retires every pass one report early until the next
  // reset, and each root then reaches the combiner before its last pass is stored. The offsets hold only
  // while the slice's pass latency stays as it is. Each pulse is followed by a whole occasion of
  // detections.
  localparam int PASS_DONE_PULSES = 8;
  localparam int STALL_CYCLES = 1000;

  task automatic test_pass_done();
    bit released;
    bit closed;
    load_case("strong");
    cycle_limit = 600000;
    quiet_limit = 2 * ROOT_STREAM_CYCLES + 30000;
    power_on_reset();
    commit_config(CONFIG_CASE);
    sources_start();
    for (int number = 0; number < PASS_DONE_PULSES; number++) begin
      int edges;
      int delay;
      longint begin_cycle;

      // PORT 0 RESUMES AFTER A STALL
      edges = number % 2;
      delay = 6 + number / 2;
      begin_cycle = cycle;
      while (!(u_source.taken_cycle[0] >= begin_cycle && u_source.taken_gap[0] >= longint'(STALL_CYCLES)) &&
             cycle - begin_cycle < 2 * ROOT_STREAM_CYCLES) begin
        wait_cycles(1);
      end
      step = $sformatf("rst_n of %0d edges %0d cycles after port 0 resumed in the passes of slot %0d", edges, delay,
                       u_source.taken_slot[0]);
      if (!(u_source.taken_cycle[0] >= begin_cycle && u_source.taken_gap[0] >= longint'(STALL_CYCLES))) begin
        fail($sformatf("port 0 did not stall for %0d cycles in the passes", STALL_CYCLES));
        finish_run();
      end
      if (cycle - 1 > u_source.taken_cycle[0] + longint'(delay)) begin
        fail("the bench reached the pulse point too late");
      end
      wait_edge(u_source.taken_cycle[0] + longint'(delay));
      pulse_rst_n(edges, 0.3, 0.6);

      // A WHOLE OCCASION
      wait_release(released);
      if (released) begin
        wait_end(epoch_slot, 8 * ROOT_STREAM_CYCLES, closed);
        wait_cycles(STATUS_WAIT);
        check_core_status(ends_seen, 1, 1, "after the occasion");
      end
    end
  endtask

  // STATUS HANDSHAKE
  // The status word crosses to hclk about every 20 ns. One-edge hresetn pulses and rst_n pulses of 0 and 1
  // edges step through a few hundred nanoseconds from a fixed point, so that they meet every phase of the
  // handshake. hresetn pulse n comes n hclk edges after the commit that followed pulse n - 1. rst_n pulse n
  // falls n + 1 clk edges after STATUS shows the core out of reset again, at one of nine points of the
  // period, while every port takes and drops beats as it aligns. The crossing's status checker fails a run
  // in which a copy into hclk comes within a clk period of a change of the word.
  localparam int STATUS_HRESETN_PULSES = 120;
  localparam int STATUS_RST_PULSES = 200;

  task automatic test_status_hresetn();
    bit released;
    bit closed;
    load_case("strong");
    cycle_limit = 150000;
    power_on_reset();
    commit_config(CONFIG_EMPTY);
    sources_start();
    for (int number = 0; number < STATUS_HRESETN_PULSES; number++) begin
      step = $sformatf("hresetn of 1 edge %0d hclk edges after a commit", number);
      repeat (number) @(posedge hclk);
      $display("%s cycle %0d: %s", test_name, cycle, step);
      pulse_hresetn(1);
      commit_config(CONFIG_EMPTY);
    end
    step = "end of the run";
    wait_release(released);
    wait_end(epoch_slot, 4 * BINS + 2000, closed);
    wait_cycles(STATUS_WAIT);
    check_core_status(ends_seen, 1, 1, "at the end");
  endtask

  task automatic test_status_rst_n(int width);
    bit released;
    bit closed;
    load_case("strong");
    cycle_limit = 150000;
    power_on_reset();
    commit_config(CONFIG_EMPTY);
    sources_start();
    for (int number = 0; number < STATUS_RST_PULSES; number++) begin
      real fall_at;
      fall_at = 0.15 + 0.1 * (number % 9);
      wait_status(CORE_RESET, 1'b0, 100, "core start after rst_n");
      wait_cycles(number + 1);
      step = $sformatf("rst_n of %0d edges at %.2f of a period %0d cycles after the core left reset", width, fall_at,
                       number + 1);
      pulse_rst_n(width, fall_at, 0.5 * (1.0 + fall_at));
    end
    step = "end of the run";
    wait_release(released);
    wait_end(epoch_slot, 4 * BINS + 2000, closed);
    wait_cycles(STATUS_WAIT);
    check_core_status(ends_seen, 1, 1, "at the end");
  endtask

  // Pairs of rst_n pulses: the second of each pair falls 0 to 23 clk edges after the accesses that follow
  // the first, while the core leaves reset and takes the transfer again
  localparam int STATUS_PAIRS = 96;

  task automatic test_status_rst_pair();
    bit released;
    bit closed;
    load_case("strong");
    cycle_limit = 150000;
    power_on_reset();
    commit_config(CONFIG_EMPTY);
    sources_start();
    for (int number = 0; number < STATUS_PAIRS; number++) begin
      real fall_at;
      fall_at = 0.15 + 0.1 * (number % 9);
      wait_status(CORE_RESET, 1'b0, 100, "core start after rst_n");
      wait_cycles(1 + number % 5);
      step = $sformatf("first rst_n of a pair, of 0 edges at %.2f of a period", fall_at);
      pulse_rst_n(0, fall_at, 0.5 * (1.0 + fall_at));
      wait_cycles(number % 24);
      step = $sformatf("rst_n of %0d edges at %.2f of a period %0d cycles after the accesses that follow another",
                       number % 2, 1.1 - fall_at, number % 24);
      pulse_rst_n(number % 2, 1.1 - fall_at, 0.5 * (2.1 - fall_at));
    end
    step = "end of the run";
    wait_release(released);
    wait_end(epoch_slot, 4 * BINS + 2000, closed);
    wait_cycles(STATUS_WAIT);
    check_core_status(ends_seen, 1, 1, "at the end");
  endtask

  // PORT CLOSING
  // rst_n pulses of no edge and of one edge that fall at 0.15 to 0.95 of a period inside a stream, most of
  // them while the ports take and drop beats as they align, then pulses at 0.15 to 0.95 while an end report
  // is offered to a sink that takes one offer in five. Each pulse inside a stream waits until the ports
  // have moved on from the one before, which left them where it cut the stream.
  localparam int CLOSE_PHASES = 17;
  localparam int REPORT_PHASES = 9;

  task automatic test_close_phase();
    bit released;
    bit closed;
    load_case("strong");
    cycle_limit = 200000;
    u_sink.ready_percent = 20;
    power_on_reset();
    commit_config(CONFIG_EMPTY);
    sources_start();
    for (int number = 0; number < 2 * CLOSE_PHASES; number++) begin
      real fall_at;
      int edges;
      fall_at = 0.15 + 0.05 * (number % CLOSE_PHASES);
      edges = number / CLOSE_PHASES;
      step = $sformatf("rst_n of %0d edges at %.2f of a period inside a stream on port %0d", edges, fall_at,
                       number % 4);
      wait_cycles(STATUS_WAIT / 4);
      traffic_pulse(MID_STREAM, number % 4, 0, edges, fall_at, 0.5 * (1.0 + fall_at));
    end
    for (int number = 0; number < REPORT_PHASES; number++) begin
      real fall_at;
      fall_at = 0.15 + 0.1 * number;
      wait_release(released);
      step = $sformatf("rst_n of %0d edges at %.2f of a period while an end report is offered", number % 2, fall_at);
      wait_offer(wanted_next, 2, 2 * 4 * BINS + 4000);
      pulse_rst_n(number % 2, fall_at, 0.5 * (1.0 + fall_at));
    end
    step = "end of the run";
    wait_release(released);
    wait_end(epoch_slot, 4 * BINS + 2000, closed);
  endtask

  // STATUS AT THE CLOSING EDGE
  // The crossing's flags change at the same edge as the ports, and STATUS reads the taken flag through a
  // two-flop synchronizer. A STATUS read whose address phase ends at the third hclk edge after the closing
  // edge, or later, must therefore find CORE_RESET set. That is tighter than the four hclk cycles that
  // software may count on, and it shows a flag reset that comes one clk edge late whenever the closing
  // edge falls less than a clk period before an hclk edge. Where the fall phase lets the ports close at
  // either edge, the later one counts. CORE_STATUS must read 0 from the fifth hclk edge after the fall.
  // Each rst_n pulse of 0 to 2 edges falls inside a series of back-to-back reads of one register, more
  // than 200 ns after the last transfer, with the core running; before a CORE_STATUS series the core has
  // aligned, so that the word it clears is not 0.
  localparam int CLOSE_READS = 12;
  localparam int STATUS_CLOSE_PULSES = 20;
  realtime hclk_edges [$];
  bit hclk_recording = 0;

  always @(posedge hclk) begin
    if (hclk_recording) begin
      hclk_edges.push_back($realtime);
    end
  end

  task automatic wait_aligned();
    logic [31:0] value;
    longint begin_cycle;
    begin_cycle = cycle;
    value = '0;
    while (value[20] !== 1'b1 && cycle - begin_cycle < longint'(HOLD_LIMIT)) begin
      ahb_read(CORE_STATUS, value);
      wait_cycles(100);
    end
    if (value[20] !== 1'b1) begin
      fail($sformatf("CORE_STATUS %08x, not aligned %0d cycles after the core left reset", value, HOLD_LIMIT));
    end
  endtask

  task automatic test_status_close();
    bit released;
    bit closed;
    int telling;
    load_case("strong");
    cycle_limit = 250000;
    power_on_reset();
    commit_config(CONFIG_EMPTY);
    sources_start();
    telling = 0;
    for (int number = 0; number < STATUS_CLOSE_PULSES; number++) begin
      bit status_series;
      logic [11:0] address;
      string register_name;
      real fall_at;
      int edges;
      realtime close_time;
      int first_after_close;
      int first_after_fall;

      // CORE RUNNING, NO TRANSFER
      status_series = (number % 2 == 0);
      address = CORE_STATUS;
      register_name = "CORE_STATUS";
      if (status_series) begin
        address = STATUS;
        register_name = "STATUS";
      end
      fall_at = 0.05 + 0.1 * ((number / 2) % 10);
      edges = (number / 2) % 3;
      wait_status(CORE_RESET, 1'b0, 100, "core start after rst_n");
      wait_status(BUSY, 1'b0, 100, "transfer after rst_n");
      if (!status_series) begin
        wait_aligned();
      end
      wait_cycles(260 + number % 5);

      // PULSE IN A READ SERIES
      step = $sformatf("rst_n of %0d edges at %.2f of a period inside back-to-back reads of %s", edges, fall_at,
                       register_name);
      @(posedge hclk);
      #0.05ns;
      hclk_edges.delete();
      hclk_recording = 1;
      u_ahb.clear();
      for (int i = 0; i < CLOSE_READS; i++) begin
        u_ahb.add(0, address, 32'h0);
      end
      // A pulse of no edge rises halfway to the next edge, a longer one half a period after its last edge
      fork
        u_ahb.run(1);
        begin
          longint fall_cycle;
          repeat (3) @(posedge clk);
          #(clk_period_ns * fall_at * 1ns);
          rst_pulses++;
          rst_n = 1'b0;
          fall_cycle = cycle;
          fork
            begin
              if (edges == 0) begin
                #(clk_period_ns * 0.5 * (1.0 - fall_at) * 1ns);
              end else begin
                repeat (edges) @(posedge clk);
                #(clk_period_ns * 0.5ns);
              end
              rst_n = 1'b1;
            end
            begin
              wait_edge(fall_cycle + 1);
              begin_epoch();
            end
          join
        end
      join
      hclk_recording = 0;
      check_responses("reads around the fall of rst_n");

      // READS AGAINST THE EDGES
      close_time = fall_edge_time + clk_period_ns * ((fall_phase <= FIRST_EDGE_UNTIL) ? 1.0 : 2.0);
      first_after_close = -1;
      first_after_fall = -1;
      for (int i = 0; i < CLOSE_READS && i < hclk_edges.size(); i++) begin
        if (first_after_close < 0 && hclk_edges[i] > close_time) begin
          first_after_close = i;
        end
        if (first_after_fall < 0 && hclk_edges[i] > fall_time) begin
          first_after_fall = i;
        end
      end
      if (first_after_close < 0 || first_after_fall < 0 || first_after_close + 3 >= CLOSE_READS ||
          first_after_fall + 5 >= CLOSE_READS) begin
        fail($sformatf("the reads do not span the fall (%0d hclk edges recorded)", hclk_edges.size()));
        continue;
      end
      if (status_series && (fall_phase <= FIRST_EDGE_UNTIL || fall_phase > SECOND_EDGE_AFTER) &&
          hclk_edges[first_after_close] - close_time < clk_period_ns) begin
        telling++;
      end
      for (int i = 0; i < CLOSE_READS; i++) begin
        if (status_series && i >= first_after_close + 2 && (i <= first_after_close + 3 || hclk_edges[i] < rise_time)
            && u_ahb.slot_rdata[i][CORE_RESET] !== 1'b1) begin
          fail({$sformatf("STATUS %08x at the hclk edge %0.3f ns after the ports close", u_ahb.slot_rdata[i],
                          hclk_edges[i] - close_time),
                $sformatf(" (rst_n fell at %0.3f ns, the closing edge at %0.3f ns)", fall_time, close_time)});
        end
        if (!status_series && i >= first_after_fall + 4 && u_ahb.slot_rdata[i] !== 32'h0) begin
          fail($sformatf("CORE_STATUS %08x at hclk edge %0d after rst_n fell", u_ahb.slot_rdata[i], i - first_after_fall + 1));
        end
      end
      $display("%s cycle %0d: %s; first hclk edge %0.3f ns after the closing edge", test_name, cycle, step,
               hclk_edges[first_after_close] - close_time);
    end
    if (telling == 0) begin
      fail("no STATUS series closed the ports at a known edge less than a clk period before an hclk edge");
    end
    $display("%s: %0d of %0d STATUS series closed the ports at a known edge less than a clk period before an hclk edge",
             test_name, telling, STATUS_CLOSE_PULSES / 2);
    step = "end of the run";
    wait_release(released);
    wait_end(epoch_slot, 4 * BINS + 2000, closed);
  endtask

  // CORE_STATUS THROUGH HRESETN
  // hresetn pulses of 1 to 3 hclk edges, each followed from the first hclk cycle after the rise by
  // back-to-back CORE_STATUS reads. hresetn leaves the core and its counters alone, so every read must
  // return the word that the core showed before the pulse. A group of pulses starts STATUS_WAIT cycles
  // after an end report and ends well before the next one, so that the word cannot change during it. The
  // delays between pulses walk the rise of hresetn through the clk period.
  localparam int AFTER_READS = 12;
  localparam int AFTER_GROUPS = 4;
  localparam int AFTER_PULSES = 12;          // in a group, four of each width
  localparam int PHASE_BINS = 10;

  task automatic test_status_after_hresetn();
    bit released;
    bit closed;
    int phase_hits [3][PHASE_BINS];
    int wrong_pulses;
    int latest_wrong;
    load_case("strong");
    cycle_limit = 150000;
    power_on_reset();
    commit_config(CONFIG_EMPTY);
    sources_start();
    wait_release(released);
    if (!released) begin
      finish_run();
    end
    foreach (phase_hits[width, bin]) begin
      phase_hits[width][bin] = 0;
    end
    wrong_pulses = 0;
    latest_wrong = 0;
    for (int group = 0; group < AFTER_GROUPS; group++) begin
      int occasions;
      logic [31:0] expected;

      // TWO OR MORE OCCASIONS CLOSED, NONE CLOSING
      for (int slot = (group == 0) ? epoch_slot : epoch_slot + group + 1; slot <= epoch_slot + group + 1; slot++) begin
        step = $sformatf("waiting for the end report of slot %0d", slot);
        wait_end(slot, 4 * BINS + 2000, closed);
        if (!closed) begin
          finish_run();
        end
      end
      wait_cycles(STATUS_WAIT);
      occasions = ends_seen;
      expected = {11'b0, 1'b1, 4'd0, 4'd0, 4'd0, 8'(occasions)};
      step = $sformatf("before the pulses after %0d occasions", occasions);
      check_core_status(occasions, 1, 1, "before the pulses");

      for (int number = 0; number < AFTER_PULSES; number++) begin
        int edges;
        int bin;
        bit wrong;
        real rise_phase;
        edges = 1 + number % 3;
        wait_cycles(10 + 5 * number + 3 * group);

        // PULSE
        @(posedge hclk);
        #0.05ns;
        hresetn_pulses++;
        hresetn = 1'b0;
        repeat (edges) @(posedge hclk);
        #0.05ns;
        hresetn = 1'b1;
        rise_phase = ($realtime - clk_rise_time) / clk_period_ns;
        step = $sformatf("hresetn of %0d edges rising at %.2f of a clk period after %0d occasions", edges, rise_phase,
                         occasions);

        // READS FROM THE FIRST CYCLE AFTER THE RISE
        u_ahb.clear();
        for (int i = 0; i < AFTER_READS; i++) begin
          u_ahb.add(0, CORE_STATUS, 32'h0);
        end
        u_ahb.run(1);
        check_responses("CORE_STATUS reads after hresetn rises");
        wrong = 0;
        for (int i = 0; i < AFTER_READS; i++) begin
          logic [31:0] value;
          value = u_ahb.slot_rdata[i];
          if (value !== expected) begin
            wrong = 1;
            latest_wrong = (i + 1 > latest_wrong) ? i + 1 : latest_wrong;
            fail($sformatf("read %0d, address phase in hclk cycle %0d after the rise: CORE_STATUS %08x (occasions %0d short %0d long %0d mixed %0d aligned %0d), expected %08x",
                           i + 1, i + 1, value, value[7:0], value[11:8], value[15:12], value[19:16], value[20],
                           expected));
          end
        end
        wrong_pulses += wrong;
        if (ends_seen != occasions) begin
          fail($sformatf("end report %0d came during the pulses, so the expected word is unknown", ends_seen));
        end
        bin = $rtoi(rise_phase * PHASE_BINS);
        bin = (bin < 0) ? 0 : (bin >= PHASE_BINS) ? PHASE_BINS - 1 : bin;
        phase_hits[edges - 1][bin]++;
      end
      $display("%s cycle %0d: %0d hresetn pulses after %0d occasions", test_name, cycle, AFTER_PULSES, occasions);
    end

    // SUMMARY
    $display("%s: %0d of %0d pulses read a wrong CORE_STATUS word, the latest in hclk cycle %0d after the rise", test_name,
             wrong_pulses, AFTER_GROUPS * AFTER_PULSES, latest_wrong);

    // PHASES MET
    step = "phase spread";
    for (int width = 0; width < 3; width++) begin
      int bins_hit;
      string hits;
      bins_hit = 0;
      hits = "";
      for (int bin = 0; bin < PHASE_BINS; bin++) begin
        bins_hit += (phase_hits[width][bin] > 0) ? 1 : 0;
        hits = {hits, $sformatf(" %0d", phase_hits[width][bin])};
      end
      $display("%s: pulses of %0d edges by tenth of the clk period at the rise:%s", test_name, width + 1, hits);
      if (bins_hit < PHASE_BINS / 2) begin
        fail($sformatf("pulses of %0d edges rose in only %0d tenths of the clk period", width + 1, bins_hit));
      end
    end

    step = "end of the run";
    wait_end(epoch_slot + AFTER_GROUPS + 1, 4 * BINS + 2000, closed);
    wait_cycles(STATUS_WAIT);
    check_core_status(ends_seen, 1, 1, "at the end");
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
      "align_0": test_align(0);
      "align_1": test_align(1);
      "align_2": test_align(2);
      "align_3": test_align(3);
      "align_4": test_align(4);
      "skew_0": test_skew(0);
      "skew_1": test_skew(1);
      "skew_2": test_skew(2);
      "skew_3": test_skew(3);
      "skew_4": test_skew(4);
      "hresetn": test_hresetn();
      // The dump's sink takes about one offer in three, so that its burst backs up into the queue
      "traffic_levels": test_traffic("levels", 70, 0, 0, 1);
      "traffic_dump": test_traffic("dump", 35, 1, 3, 120);
      "pass_done": test_pass_done();
      "status_hresetn": test_status_hresetn();
      "status_rst_n_0": test_status_rst_n(0);
      "status_rst_n_1": test_status_rst_n(1);
      "status_rst_pair": test_status_rst_pair();
      "close_phase": test_close_phase();
      "status_close": test_status_close();
      "status_after_hresetn": test_status_after_hresetn();
      default: fail($sformatf("unknown test '%s'", test));
    endcase
    finish_run();
  end

endmodule
