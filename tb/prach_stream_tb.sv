module prach_stream_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // REGISTER MAP
  localparam logic [11:0] COMMIT = 12'h008;
  localparam logic [11:0] STATUS = 12'h00C;
  localparam logic [11:0] CORE_STATUS = 12'h018;
  localparam int BUSY = 0;
  localparam int CORE_RESET = 1;

  // STREAM SET
  localparam int BINS = 839;
  localparam int SET_OCCASIONS = 7;      // the leading occasion that alignment drops, then six
  localparam int SET_BEATS = SET_OCCASIONS * 4 * BINS;
  localparam int OCCASIONS = SET_OCCASIONS - 1;
  localparam int HIT = 1;                // the occasion whose streams are cut or doubled, after the leading one
  localparam string SET_PATH = "tests/stream/";

  // CYCLE BUDGET
  localparam int PASSES = 12;
  localparam int PASS_CYCLES = 847;
  localparam longint ROOT_STREAM_CYCLES = PASSES * PASS_CYCLES;
  localparam int SETTLE_CYCLES = 3000;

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

  function automatic void fail(string text);
    errors++;
    if (errors <= 40) begin
      $display("ERROR %s cycle %0d: %s", test_name, cycle, text);
    end
  endfunction

  function automatic string count_of(int count, string noun);
    if (count == 1) begin
      return {"1 ", noun};
    end
    return $sformatf("%0d %ss", count, noun);
  endfunction

  function automatic void finish_run();
    $display("%s: %0d cycles, %0d reports, %0d errors", test_name, cycle, u_sink.received.size(), errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // PROGRESS
  longint last_progress = 0;

  always @(posedge clk) begin
    if ((fft_valid & fft_ready) != 4'b0 || (rpt_valid && rpt_ready) || rst_n !== 1'b1) begin
      last_progress = cycle;
    end
  end

  // OUTPUT RULES
  bit clk_armed = 0;
  logic previous_valid = 1'b0;
  logic previous_ready = 1'b0;
  logic [63:0] previous_data = '0;
  int reset_window = 16;

  always @(posedge clk) begin
    if (clk_armed) begin
      if ($isunknown({fft_ready, rpt_valid, rpt_data, scan_out})) begin
        fail($sformatf("unknown output: fft ready %b rpt_valid %b rpt_data %h", fft_ready, rpt_valid, rpt_data));
      end
      if (reset_window == 0 && previous_valid === 1'b1 && previous_ready !== 1'b1 &&
          (rpt_valid !== 1'b1 || rpt_data !== previous_data)) begin
        fail($sformatf("report %016x withdrawn or changed before it was taken", previous_data));
      end
    end
    if (rst_n !== 1'b1 || !clk_armed) begin
      reset_window = 16;
    end else if (reset_window > 0) begin
      reset_window--;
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

  task automatic ahb_read(logic [11:0] address, output logic [31:0] value);
    u_ahb.clear();
    u_ahb.add(0, address, 32'h0);
    u_ahb.run();
    check_responses($sformatf("read %03x", address));
    value = u_ahb.slot_rdata[0];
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

  // CONFIGURATION
  // The set's configuration file holds one block of register writes and its commit
  task automatic configure(string name);
    string path;
    string line;
    int descriptor;
    logic [11:0] address;
    logic [31:0] value;
    bit committed;
    path = {SET_PATH, "config_", name, ".txt"};
    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      fail($sformatf("%s is missing", path));
      return;
    end
    committed = 0;
    while (!$feof(descriptor)) begin
      line = "";
      void'($fgets(line, descriptor));
      if (line.len() >= 6 && line.substr(0, 5) == "commit") begin
        wait_status(BUSY, 1'b0, 4000, "before the commit");
        ahb_write(COMMIT, 32'h1);
        wait_status(BUSY, 1'b0, 4000, "commit");
        committed = 1;
      end else if ($sscanf(line, "%h %h", address, value) == 2) begin
        ahb_write(address, value);
      end
    end
    $fclose(descriptor);
    if (!committed) begin
      fail($sformatf("%s has no commit", path));
    end
  endtask

  // STREAM SET
  logic [35:0] set_beats [4][SET_BEATS];        // {0, first, occasion, data}
  logic [35:0] file_beats [SET_BEATS];
  logic [63:0] model_words [$];
  int model_first [OCCASIONS];                  // first word of each occasion after the leading one
  int model_count [OCCASIONS];
  logic [1:0] set_number [OCCASIONS];

  function automatic bit load_set(string name);
    string path;
    int seen;
    for (int p = 0; p < 4; p++) begin
      path = $sformatf("%sfft%0d.hex", SET_PATH, p);
      for (int i = 0; i < SET_BEATS; i++) begin
        file_beats[i] = '1;
      end
      $readmemh(path, file_beats);
      for (int i = 0; i < SET_BEATS; i++) begin
        if (file_beats[i][35] !== 1'b0) begin
          fail($sformatf("%s ends at beat %0d, not %0d", path, i, SET_BEATS));
          return 0;
        end
        set_beats[p][i] = file_beats[i];
      end
    end
    for (int f = 0; f < OCCASIONS; f++) begin
      set_number[f] = set_beats[0][(f + 1) * 4 * BINS][33:32];
    end

    path = {SET_PATH, "expect_", name, ".hex"};
    if (!u_sink.load(path)) begin
      fail($sformatf("%s is missing or empty", path));
      return 0;
    end
    model_words = u_sink.expected;
    seen = 0;
    model_first[0] = 0;
    for (int i = 0; i < model_words.size(); i++) begin
      if (model_words[i][63:62] == 2'd2) begin
        if (seen >= OCCASIONS) begin
          seen++;
          break;
        end
        model_count[seen] = i + 1 - model_first[seen];
        seen++;
        if (seen < OCCASIONS) begin
          model_first[seen] = i + 1;
        end
      end
    end
    if (seen != OCCASIONS) begin
      fail($sformatf("%s holds %0d occasions, not %0d", path, seen, OCCASIONS));
      return 0;
    end
    return 1;
  endfunction

  // CUT AND EXCESS STREAMS
  // Every port sends the set in order, except that the cut ports send only the first cut_length beats of
  // stream cut_stream of the hit occasion. After the cut a port goes on with the next stream, or with
  // stream 0 of the next occasion when skip_rest is set. With excess set the ports send that stream whole
  // and then once more, and go on with the next stream.
  function automatic void compose(bit [3:0] cut_ports, int cut_stream, int cut_length, bit skip_rest,
                                  bit excess = 0);
    for (int p = 0; p < 4; p++) begin
      u_source.clear(p);
      for (int f = 0; f < SET_OCCASIONS; f++) begin
        for (int s = 0; s < 4; s++) begin
          int start;
          int length;
          int copies;
          start = (4 * f + s) * BINS;
          length = BINS;
          copies = 1;
          if (cut_ports[p] && f == HIT + 1 && s == cut_stream) begin
            length = excess ? BINS : cut_length;
            copies = excess ? 2 : 1;
          end
          for (int c = 0; c < copies; c++) begin
            for (int k = 0; k < length; k++) begin
              u_source.append(p, set_beats[p][start + k][34], set_beats[p][start + k][33:32],
                              set_beats[p][start + k][31:0]);
            end
          end
          if (cut_ports[p] && f == HIT + 1 && s == cut_stream && skip_rest) begin
            break;
          end
        end
      end
      u_source.index_streams(p);
    end
  endfunction

  // HIT OCCASION PLAN
  // For each port, the beats and occasion number of each stream of the hit occasion, and whether a copy of
  // its stream 3 follows as a fifth stream. A stream cut short is ended by the next stream's first beat, and
  // a stream of no beats is not sent. A plan may span several occasions from the hit one, each sent to the
  // same lengths and renumbered by the same offset from its own number.
  int plan_length [4][4];
  logic [1:0] plan_number [4][4];
  bit [3:0] plan_excess;
  int hit = HIT;
  int hit_span = 1;
  int hit_lost = 0;                      // hit occasions of which no port loads a stream

  function automatic void plan_whole(int first = HIT, int span = 1);
    hit = first;
    hit_span = span;
    for (int p = 0; p < 4; p++) begin
      for (int s = 0; s < 4; s++) begin
        plan_length[p][s] = BINS;
        plan_number[p][s] = set_number[hit];
      end
    end
    plan_excess = '0;
  endfunction

  function automatic void plan_lost(int port, int length0, int length1, int length2, int length3);
    plan_length[port][0] = length0;
    plan_length[port][1] = length1;
    plan_length[port][2] = length2;
    plan_length[port][3] = length3;
  endfunction

  // With every stream short or not sent, no port loads a stream of the hit occasions, so none of them starts
  function automatic bit plan_loads_nothing();
    for (int p = 0; p < 4; p++) begin
      for (int s = 0; s < 4; s++) begin
        if (plan_length[p][s] >= BINS) begin
          return 0;
        end
      end
    end
    return 1;
  endfunction

  function automatic void compose_plan();
    hit_lost = plan_loads_nothing() ? hit_span : 0;
    for (int p = 0; p < 4; p++) begin
      u_source.clear(p);
      for (int f = 0; f < SET_OCCASIONS; f++) begin
        for (int s = 0; s < 4; s++) begin
          int start;
          int length;
          int copies;
          logic [1:0] number;
          start = (4 * f + s) * BINS;
          length = BINS;
          copies = 1;
          number = set_beats[p][start][33:32];
          if (f > hit && f <= hit + hit_span) begin
            length = plan_length[p][s];
            number = number + plan_number[p][s] - set_number[hit];
            if (s == 3 && plan_excess[p]) begin
              copies = 2;
            end
          end
          for (int c = 0; c < copies; c++) begin
            for (int k = 0; k < length; k++) begin
              u_source.append(p, set_beats[p][start + k][34], number, set_beats[p][start + k][31:0]);
            end
          end
        end
      end
      u_source.index_streams(p);
    end
  endfunction

  function automatic string describe_plan();
    string text;
    text = "";
    for (int p = 0; p < 4; p++) begin
      string port_text;
      int sent;
      port_text = "";
      sent = 0;
      for (int s = 0; s < 4; s++) begin
        sent += plan_length[p][s];
      end
      for (int s = 0; s < 4; s++) begin
        if (sent == 0) begin
          port_text = " nothing";
        end else if (plan_length[p][s] == 0) begin
          port_text = {port_text, $sformatf(" stream %0d not sent", s)};
        end else if (plan_number[p][s] != set_number[hit] || (plan_length[p][s] != BINS && hit_span == 1)) begin
          port_text = {port_text, $sformatf(" stream %0d %s number %0d", s, count_of(plan_length[p][s], "beat"),
                                            plan_number[p][s])};
        end else if (plan_length[p][s] != BINS) begin
          port_text = {port_text, $sformatf(" stream %0d %s", s, count_of(plan_length[p][s], "beat"))};
        end
      end
      if (plan_excess[p]) begin
        port_text = {port_text, " a fifth stream"};
      end
      if (port_text != "") begin
        text = {text, $sformatf(" fft%0d:%s", p, port_text)};
      end
    end
    return text;
  endfunction

  // RECEIVED OCCASIONS
  // The reports are split at each end report, one group for each occasion after the leading one
  int group_first [$];
  int group_count [$];
  int group_of [OCCASIONS];              // group of each occasion of the set, or -1 for none

  int ends_received = 0;

  always @(posedge clk) begin
    if (u_sink.armed && rpt_valid === 1'b1 && rpt_ready === 1'b1 && rpt_data[63:62] == 2'd2) begin
      ends_received++;
    end
  end

  function automatic void split_received();
    int first;
    group_first.delete();
    group_count.delete();
    first = 0;
    for (int i = 0; i < u_sink.received.size(); i++) begin
      if (u_sink.received[i][63:62] == 2'd2) begin
        group_first.push_back(first);
        group_count.push_back(i + 1 - first);
        first = i + 1;
      end
    end
    if (first < u_sink.received.size()) begin
      fail($sformatf("%0d reports after the last end report, the first at cycle %0d: %016x (%s)",
                     u_sink.received.size() - first, u_sink.received_cycle[first], u_sink.received[first],
                     u_sink.describe(u_sink.received[first])));
    end
  endfunction

  // An occasion processed from its own streams sends exactly the model's words
  function automatic bit check_whole(int f);
    int differ;
    int compared;
    int first_differ;
    int start;
    start = group_first[group_of[f]];
    compared = (group_count[group_of[f]] < model_count[f]) ? group_count[group_of[f]] : model_count[f];
    differ = 0;
    first_differ = -1;
    for (int i = 0; i < compared; i++) begin
      if (u_sink.received[start + i] !== model_words[model_first[f] + i]) begin
        differ++;
        if (first_differ < 0) begin
          first_differ = i;
        end
      end
    end
    if (differ == 0 && group_count[group_of[f]] == model_count[f]) begin
      return 1;
    end
    if (group_count[group_of[f]] != model_count[f]) begin
      fail($sformatf("occasion %0d (number %0d): %0d reports, the model gives %0d", f, set_number[f],
                     group_count[group_of[f]], model_count[f]));
    end
    if (differ > 0) begin
      logic [63:0] wanted;
      logic [63:0] seen;
      wanted = model_words[model_first[f] + first_differ];
      seen = u_sink.received[start + first_differ];
      fail({$sformatf("occasion %0d (number %0d): %0d of %0d reports differ from the model's, ", f, set_number[f], differ,
                      compared),
            $sformatf("report %0d at cycle %0d expected %016x (%s) seen %016x (%s)", first_differ,
                      u_sink.received_cycle[start + first_differ], wanted, u_sink.describe(wanted), seen,
                      u_sink.describe(seen))});
    end
    return 0;
  endfunction

  // The hit occasion runs to its end on the streams taken, so its reports and its energy are not checked.
  // It still closes with one end report of its own number and roots, and so does every occasion after it
  // that comes before the block is back in step.
  function automatic void check_end(int f, string role);
    logic [63:0] word;
    logic [63:0] wanted;
    int last;
    last = group_first[group_of[f]] + group_count[group_of[f]] - 1;
    word = u_sink.received[last];
    wanted = model_words[model_first[f] + model_count[f] - 1];
    if (word[63:62] != 2'd2 || word[61:60] != set_number[f] || word[59:56] != wanted[59:56]) begin
      fail({$sformatf("occasion %0d (number %0d), %s: end report at cycle %0d is %016x (%s), ", f, set_number[f],
                      role, u_sink.received_cycle[last], word, u_sink.describe(word)),
            $sformatf("not occasion %0d roots %0d", set_number[f], wanted[59:56])});
    end
  endfunction

  function automatic bit matches_model(int f);
    if (group_count[group_of[f]] != model_count[f]) begin
      return 0;
    end
    for (int i = 0; i < group_count[group_of[f]]; i++) begin
      if (u_sink.received[group_first[group_of[f]] + i] !== model_words[model_first[f] + i]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // FINAL CHECKS
  // Occasions before the hit one come before the error, and the hit occasion runs on what it took. Every
  // later occasion is whole on every port. The block must be back in step at occasion in_step and stay so,
  // and an occasion between the hit one and in_step is still out of step but closes with its own end report.
  // Hit occasions of which no port loads a stream never start, and an occasion between them and in_step
  // may then be dropped whole.
  function automatic int first_after_error();
    return hit + hit_span;
  endfunction

  function automatic bit may_drop(int f, int in_step);
    return hit_lost > 0 && f >= first_after_error() && f < in_step;
  endfunction

  function automatic int ends_least(int in_step);
    int least;
    least = 0;
    for (int f = 0; f < OCCASIONS; f++) begin
      if (!(f >= hit && f < hit + hit_lost) && !may_drop(f, in_step)) begin
        least++;
      end
    end
    return least;
  endfunction

  // End reports are matched to the set's occasions in order, and a droppable occasion takes one only when
  // it carries the occasion's number
  function automatic int match_groups(int in_step);
    int g;
    g = 0;
    for (int f = 0; f < OCCASIONS; f++) begin
      group_of[f] = -1;
      if (f >= hit && f < hit + hit_lost) begin
        continue;
      end
      if (may_drop(f, in_step) && (g >= group_first.size() ||
          u_sink.received[group_first[g] + group_count[g] - 1][61:60] != set_number[f])) begin
        continue;
      end
      if (g < group_first.size()) begin
        group_of[f] = g;
        g++;
      end
    end
    return g;
  endfunction

  // An occasion dropped whole takes four drops, one for each of its streams on every port at once, and adds
  // 4 to the mixed count.
  task automatic check_run(int short_count, int mixed_count, int in_step = HIT + 1);
    logic [31:0] value;
    logic [31:0] expected;
    int recovered;
    int matched;
    int last_error;
    int dropped;
    split_received();
    matched = match_groups(in_step);
    last_error = first_after_error() - 1;
    recovered = -1;
    dropped = 0;
    for (int f = 0; f < OCCASIONS; f++) begin
      if (f >= hit && f < hit + hit_lost) begin
        continue;
      end
      if (group_of[f] < 0) begin
        if (may_drop(f, in_step)) begin
          $display("%s: occasion %0d (number %0d) dropped whole, before occasion %0d", test_name, f, set_number[f],
                   in_step);
          dropped++;
        end else begin
          fail($sformatf("occasion %0d (number %0d): no end report", f, set_number[f]));
        end
      end else if (f >= hit && f < hit + hit_span) begin
        check_end(f, "which the error hit");
      end else if (f > last_error && f < in_step && recovered < 0) begin
        check_end(f, "before the block is back in step");
        if (matches_model(f)) begin
          fail($sformatf("occasion %0d (number %0d) is processed from its own streams, before occasion %0d", f,
                         set_number[f], in_step));
        end
      end else if (check_whole(f) && f > last_error && recovered < 0) begin
        recovered = f;
      end
    end
    if (group_first.size() > matched) begin
      fail($sformatf("%0d end reports, not %0d", group_first.size(), matched));
    end
    if (recovered == in_step) begin
      $display("%s: in step again from occasion %0d, whole occasion %0d after the error", test_name, recovered,
               recovered - last_error);
    end else begin
      fail($sformatf("occasion %0d, whole occasion %0d after the error, not processed from its own streams", in_step,
                     in_step - last_error));
    end

    for (int p = 0; p < 4; p++) begin
      if (!u_source.done(p)) begin
        fail($sformatf("port %0d left beats untaken: at %0d of %0d", p, u_source.position[p], u_source.count[p]));
      end
    end

    // CORE_STATUS is refreshed every few hundred nanoseconds
    repeat (2000) @(posedge clk);
    ahb_read(CORE_STATUS, value);
    mixed_count = (mixed_count + 4 * dropped > 15) ? 15 : mixed_count + 4 * dropped;
    expected = {11'b0, 1'b1, 4'(mixed_count), 4'd0, 4'(short_count), 8'(group_first.size())};
    if (value !== expected) begin
      fail($sformatf("CORE_STATUS %08x (occasions %0d short %0d long %0d mixed %0d aligned %0d), expected %08x", value,
                     value[7:0], value[11:8], value[15:12], value[19:16], value[20], expected));
    end
  endtask

  // RUN
  // Configuration, then the sources offer every beat as soon as the port is ready. The run ends at the
  // expected number of end reports, or when nothing moves for longer than an occasion's last stream and
  // its reports take.
  task automatic run_cut(string config_name, bit [3:0] cut_ports, int cut_stream, int cut_length, bit skip_rest,
                         int short_count, int mixed_count);
    string after_cut;
    if (!load_set(config_name)) begin
      finish_run();
    end
    compose(cut_ports, cut_stream, cut_length, skip_rest);
    after_cut = "the next stream";
    if (skip_rest) begin
      after_cut = "stream 0 of the next occasion";
    end
    $display("%s: ports %b cut stream %0d of occasion %0d (number %0d) after %s and go on with %s, DUMP %0d",
             test_name, cut_ports, cut_stream, HIT, set_number[HIT], count_of(cut_length, "beat"), after_cut,
             config_name == "dump");
    run_set(config_name, short_count, mixed_count);
  endtask

  task automatic run_excess(string config_name, bit [3:0] excess_ports, int excess_stream, int mixed_count);
    if (!load_set(config_name)) begin
      finish_run();
    end
    compose(excess_ports, excess_stream, BINS, 0, 1);
    $display("%s: ports %b send stream %0d of occasion %0d (number %0d) twice, DUMP %0d", test_name, excess_ports,
             excess_stream, HIT, set_number[HIT], config_name == "dump");
    run_set(config_name, 0, mixed_count);
  endtask

  // The plan is set up after load_set, which gives the set's numbers
  task automatic run_plan(string config_name, int in_step, int short_count, int mixed_count);
    string occasions;
    compose_plan();
    occasions = $sformatf("occasion %0d (number %0d)", hit, set_number[hit]);
    if (hit_span > 1) begin
      occasions = $sformatf("occasions %0d to %0d (numbers %0d to %0d)", hit, hit + hit_span - 1, set_number[hit],
                            set_number[hit + hit_span - 1]);
    end
    $display("%s: %s sent as%s, DUMP %0d, in step from occasion %0d", test_name, occasions, describe_plan(),
             config_name == "dump", in_step);
    run_set(config_name, short_count, mixed_count, in_step);
  endtask

  task automatic run_set(string config_name, int short_count, int mixed_count, int in_step = HIT + 1);
    longint quiet_limit;
    longint cycle_limit;
    u_sink.compare = 0;
    u_sink.ready_percent = 100;
    power_on_reset();
    wait_status(CORE_RESET, 1'b0, 4000, "core start");
    wait_status(BUSY, 1'b0, 4000, "first transfer");
    configure(config_name);
    for (int p = 0; p < 4; p++) begin
      u_source.gap_percent[p] = 0;
      u_source.stop_at[p] = u_source.count[p];
      u_source.running[p] = 1;
    end

    quiet_limit = 3 * ROOT_STREAM_CYCLES + 20000;
    cycle_limit = cycle + SET_OCCASIONS * 5 * ROOT_STREAM_CYCLES + 40000;
    while (ends_received < OCCASIONS - hit_lost) begin
      @(posedge clk);
      if (cycle - last_progress > quiet_limit) begin
        if (ends_received < ends_least(in_step)) begin
          fail($sformatf("no beat or report taken for %0d cycles, %0d end reports (ports ready %b, at beats %0d %0d %0d %0d)",
                         quiet_limit, ends_received, fft_ready, u_source.position[0], u_source.position[1],
                         u_source.position[2], u_source.position[3]));
        end
        break;
      end
      if (cycle > cycle_limit) begin
        fail($sformatf("run exceeded %0d cycles", cycle_limit));
        break;
      end
    end
    repeat (SETTLE_CYCLES) @(posedge clk);
    check_run(short_count, mixed_count, in_step);
  endtask

  task automatic run_planned(string test);
    string config_name;
    config_name = (test == "ports03_lost" || test == "port1_two_ahead3") ? "detect" : "dump";
    if (!load_set(config_name)) begin
      finish_run();
    end
    plan_whole();
    case (test)
      "port1_lost": begin
        plan_lost(1, 463, 822, 820, 724);
        run_plan(config_name, HIT + 1, 4, 4);
      end
      "ports23_lost": begin
        plan_lost(2, 463, 822, 820, 724);
        plan_lost(3, 300, 1, 838, 555);
        run_plan(config_name, HIT + 1, 8, 4);
      end
      "ports03_lost": begin
        plan_lost(0, 463, 822, 820, 724);
        plan_lost(3, 300, 1, 838, 555);
        run_plan(config_name, HIT + 1, 8, 4);
      end
      "ports013_excess3": begin
        plan_excess = 4'b1011;
        run_plan(config_name, HIT + 1, 0, 1);
      end
      "port1_ahead2": begin
        plan_number[1][2] = set_number[HIT] + 2'd1;
        run_plan(config_name, HIT + 2, 0, 10);
      end
      "port0_ahead0": begin
        plan_number[0][0] = set_number[HIT] + 2'd1;
        run_plan(config_name, HIT + 2, 0, 14);
      end
      "port3_behind2": begin
        plan_number[3][2] = set_number[HIT] + 2'd3;
        run_plan(config_name, HIT + 1, 0, 4);
      end
      "all_lost_two": begin
        plan_whole(HIT + 1, 2);
        for (int p = 0; p < 4; p++) begin
          plan_lost(p, 0, 0, 0, 0);
        end
        run_plan(config_name, HIT + 3, 0, 0);
      end
      "all_short_two": begin
        plan_whole(HIT + 1, 2);
        plan_lost(0, 463, 822, 820, 724);
        plan_lost(1, 300, 1, 838, 555);
        plan_lost(2, 838, 612, 2, 419);
        plan_lost(3, 1, 700, 231, 838);
        run_plan(config_name, HIT + 3, 15, 0);
      end
      "port1_two_ahead1": begin
        plan_whole(HIT + 1);
        plan_number[1][1] = set_number[hit] + 2'd2;
        run_plan(config_name, HIT + 2, 0, 3);
      end
      "port1_two_ahead2": begin
        plan_whole(HIT + 1);
        plan_number[1][2] = set_number[hit] + 2'd2;
        run_plan(config_name, HIT + 2, 0, 2);
      end
      "port1_two_ahead3": begin
        plan_whole(HIT + 1);
        plan_number[1][3] = set_number[hit] + 2'd2;
        run_plan(config_name, HIT + 2, 0, 1);
      end
      default: fail($sformatf("no plan for '%s'", test));
    endcase
  endtask

  // MAIN
  // Cuts on every port drop four short streams, and from the cut stream on every port holds stream 0 of the
  // next occasion and sits out, so each first pass from there to stream 3 counts as mixed. A cut on one port
  // drops one short stream, and that port's later streams take indices one lower, which shows only at
  // stream 3, where the port holds stream 0 of the next occasion, so the mixed-occasion count is 1.
  // An excess stream on one port takes the next index, so that port's stream 3 of the hit occasion is a
  // fifth stream of its number, which makes it stream 0 of a new occasion. The next occasion start finds
  // it one number behind the target and drops it, which is the one mixed count.
  //
  // The runs on a plan follow the expected number. A port that loses the whole hit occasion (four short
  // streams) holds stream 0 of the next one, the number after the target, and sits out all four streams
  // of the hit occasion, so one port or two give 4 mixed passes and the next occasion is whole. Three
  // ports with a fifth stream hold a stream 0 one behind the target that the fourth port sets, and one
  // drop takes all three, 1 mixed. A stream 2 numbered k+3 is stream 0 of an occasion one behind: the port sits out
  // streams 2 and 3 and then drops it and its stream 3, 4 mixed. A stream numbered k+1 is stream 0 of the
  // expected next occasion. The port sits out the rest of the hit occasion, supplies that stream as stream
  // 0 of the next one and sits out that occasion's streams 1 to 3 on the stream 0 of number k that follows.
  // Before occasion 3 it drops what is left of the hit occasion and the next occasion's four streams, so
  // the block is back in step at the second whole occasion. Stream 2 of fft1 gives 2 + 3 + 5 mixed, and
  // stream 0 of fft0 gives 4 + 3 + 7.
  //
  // On every port all_lost_two sends no beat of occasions 2 and 3, and all_short_two cuts every stream of
  // them short, 32 short streams that saturate the count at 15. No port loads a stream of either, so every
  // port holds stream 0 of occasion 4, two numbers after the expected one, which becomes the target, and
  // occasion 4 runs whole with no mixed count. In port1_two_ahead1 to port1_two_ahead3 fft1 numbers stream
  // 1, 2 or 3 of occasion 2 two ahead. That stream is a stream 0 two numbers away, and after stream 1 or 2
  // the next one is a stream 0 of the occasion's own number, so both run as loaded. Occasion 3 is whole and
  // the mixed count is 3, 2 or 1.
  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) begin
      test = "";
    end
    test_name = test;
    u_sink.run_name = test;
    case (test)
      "all_stream1": run_cut("dump", 4'b1111, 1, 300, 1, 4, 3);
      "all_stream2": run_cut("dump", 4'b1111, 2, 300, 1, 4, 2);
      "all_stream3": run_cut("dump", 4'b1111, 3, 300, 1, 4, 1);
      "port1_stream0": run_cut("detect", 4'b0010, 0, 1, 0, 1, 1);
      "port1_stream1": run_cut("detect", 4'b0010, 1, 300, 0, 1, 1);
      "port1_stream2": run_cut("detect", 4'b0010, 2, 838, 0, 1, 1);
      "port1_stream3": run_cut("detect", 4'b0010, 3, 555, 0, 1, 1);
      "port0_stream1": run_cut("dump", 4'b0001, 1, 838, 0, 1, 1);
      "port2_excess1": run_excess("dump", 4'b0100, 1, 1);
      "port1_lost", "ports23_lost", "ports03_lost", "ports013_excess3", "port1_ahead2", "port0_ahead0",
      "port3_behind2", "all_lost_two", "all_short_two", "port1_two_ahead1", "port1_two_ahead2",
      "port1_two_ahead3": run_planned(test);
      default: fail($sformatf("unknown test '%s'", test));
    endcase
    finish_run();
  end

endmodule
