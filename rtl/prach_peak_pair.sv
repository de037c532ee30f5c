// Peak pairing: pairs each delay's metric with its stronger alias, keeps each zone's best two and reports.
module prach_peak_pair
  import prach_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         reset_window,   // reset asserted or released less than eight cycles ago

  // root from the transform
  input  logic         handoff,
  input  root_config_t handoff_config,
  input  logic [44:0]  handoff_energy,
  input  logic [15:0]  handoff_peak,
  output logic         idle,

  // power store
  output logic         read_enable,
  output logic [7:0]   read_address0,
  output logic [7:0]   read_address1,
  output logic [7:0]   read_address2,
  input  logic [63:0]  read_data0,
  input  logic [63:0]  read_data1,
  input  logic [63:0]  read_data2,

  // report queue
  input  logic [3:0]   queue_free,
  output logic         report_push,
  output logic [63:0]  report_data
);

  typedef enum logic [2:0] {
    PAIR_IDLE,
    PAIR_PREPARE,
    PAIR_ZONE,
    PAIR_SCAN,
    PAIR_DRAIN,
    PAIR_TEST,
    PAIR_DUMP,
    PAIR_END
  } pair_state_t;

  pair_state_t  state;

  root_config_t config_value;
  logic [44:0]  energy;
  logic [15:0]  peak;
  logic [4:0]   scaled_exponent;
  logic [15:0]  peak_floor;
  logic [9:0]   u_folded;
  logic [7:0]   detections;

  logic [6:0]   zone;
  logic [10:0]  scan_count;                  // reads left in the zone
  logic         scan_first;
  logic [9:0]   scan_main;
  logic [9:0]   scan_plus;
  logic [9:0]   scan_minus;
  logic [9:0]   scan_step;
  logic         scan_issue;
  logic         dump_issue;

  logic         access_valid;
  logic         access_candidate;
  logic         access_dump;
  logic [1:0]   access_edge;                 // [0] delay before the zone, [1] delay after it
  logic [1:0]   access_select [3];
  logic         read_candidate;
  logic         read_dump;
  logic [1:0]   read_edge;
  logic [15:0]  read_main;
  logic [15:0]  read_plus;
  logic [15:0]  read_minus;
  logic [2:0]   in_flight;
  logic [9:0]   dump_delay;

  logic         alias_minus;
  logic         pair_valid;
  logic [1:0]   pair_edge;
  logic         pair_doppler;
  logic [15:0]  pair_main;
  logic [15:0]  pair_alias;

  logic [15:0]  larger;
  logic [15:0]  smaller;
  logic         sum_valid;
  logic [1:0]   sum_edge;
  logic         sum_doppler;
  logic         sum_zero;
  logic [4:0]   sum_exponent;
  logic [10:0]  sum_mantissa;
  logic [11:0]  sum_small;
  logic [4:0]   sum_distance;
  logic [11:0]  aligned_small;
  logic [12:0]  fraction_total;

  logic         candidate_valid;
  logic [1:0]   candidate_edge;
  logic         candidate_doppler;
  logic [15:0]  candidate;
  logic [9:0]   candidate_position;
  logic [15:0]  best;
  logic [15:0]  runner;
  logic [9:0]   best_position;
  logic         best_doppler;
  logic [15:0]  outside_before;
  logic [15:0]  outside_after;

  logic         first_edge;
  logic         last_edge;
  logic         after_in_zone;               // the delay after the zone lies in a zone
  logic         detected;
  logic         queue_space;
  logic         end_report;
  logic [5:0]   preamble;
  logic [63:0]  detection_word;
  logic [63:0]  end_word;
  logic [63:0]  dump_word;

  logic         context_enable;
  logic         context_clock;
  logic         pipeline_enable;
  logic         pipeline_clock;

  assign idle = (state == PAIR_IDLE);
  assign queue_space = (queue_free != 4'd0);

  function automatic logic [9:0] advance(input logic [9:0] delay, input logic [9:0] step, input logic wrap);
    logic [9:0] next;
    next = delay + step;
    if (wrap && next >= 10'd839) begin
      next = next - 10'd839;
    end
    return next;
  endfunction

  function automatic logic [9:0] retreat(input logic [9:0] delay, input logic [9:0] step);
    return (delay < step) ? 10'(delay + 10'd839 - step) : 10'(delay - step);
  endfunction

  // ROOT CONTEXT
  assign context_enable = handoff | reset_window;

  prach_clock_gate u_context_gate (
    .clk       (clk),
    .enable    (context_enable),
    .scan_en   (scan_en),
    .gated_clk (context_clock)
  );

  always_ff @(posedge context_clock) begin
    if (handoff && state == PAIR_IDLE) begin
      config_value <= handoff_config;
      energy <= handoff_energy;
      peak <= handoff_peak;
    end
  end

  // A FRACTION shift f scales the root's largest metric to (e - f, m), or to 0 when e - f < 1
  assign scaled_exponent = peak[15:11] - 5'(config_value.fraction);
  assign peak_floor = (peak[15:11] > 5'(config_value.fraction)) ? {scaled_exponent, peak[10:0]} : 16'h0000;

  assign u_folded = (config_value.u >= 10'd839) ? 10'(config_value.u - 10'd839) : config_value.u;

  // READ ISSUE
  // A zone reads from the delay before it to the delay after it. Dump reads go out only while the queue
  // has room for every report already on its way.
  assign in_flight = 3'(access_dump) + 3'(read_dump);
  assign scan_issue = (state == PAIR_SCAN) && (scan_count != 11'd0);
  assign dump_issue = (state == PAIR_DUMP) && (scan_main < 10'd840) && (4'(in_flight) < queue_free);
  assign read_enable = scan_issue | dump_issue;

  assign read_address0 = scan_main[9:2];
  assign read_address1 = scan_plus[9:2];
  assign read_address2 = scan_minus[9:2];
  assign scan_step = config_value.dump ? 10'd3 : 10'd1;

  // PIPELINE GATE
  // Reads go out only while the pairing is busy, and it leaves a zone scan or a dump only after the
  // pipeline has drained, so the pipeline and the zone registers move only while it is busy. A pairing
  // stalled by a full queue stays busy.
  assign pipeline_enable = (state != PAIR_IDLE) | reset_window;

  prach_clock_gate u_pipeline_gate (
    .clk       (clk),
    .enable    (pipeline_enable),
    .scan_en   (scan_en),
    .gated_clk (pipeline_clock)
  );

  // READ DATA
  // The memories hold their words between accesses, so the metrics are taken only after one
  always_ff @(posedge pipeline_clock) begin
    if (read_enable) begin
      access_select[0] <= scan_main[1:0];
      access_select[1] <= scan_plus[1:0];
      access_select[2] <= scan_minus[1:0];
      access_edge <= {scan_count == 11'd1, scan_first};
    end
  end

  always_ff @(posedge pipeline_clock) begin
    if (access_valid) begin
      read_main <= read_data0[{access_select[0], 4'b0} +: 16];
      read_plus <= read_data1[{access_select[1], 4'b0} +: 16];
      read_minus <= read_data2[{access_select[2], 4'b0} +: 16];
      read_edge <= access_edge;
    end
  end

  // PAIRED METRIC
  // Stage one picks the stronger alias, stage two orders the two addends, stage three adds them
  assign alias_minus = (read_minus > read_plus);

  always_ff @(posedge pipeline_clock) begin
    pair_main <= read_main;
    pair_alias <= alias_minus ? read_minus : read_plus;
    pair_doppler <= alias_minus;
    pair_edge <= read_edge;
  end

  assign larger = (pair_alias > pair_main) ? pair_alias : pair_main;
  assign smaller = (pair_alias > pair_main) ? pair_main : pair_alias;

  always_ff @(posedge pipeline_clock) begin
    sum_doppler <= pair_doppler;
    sum_edge <= pair_edge;
    sum_zero <= (larger == 16'h0000);
    sum_exponent <= larger[15:11];
    sum_mantissa <= larger[10:0];
    sum_small <= (smaller == 16'h0000) ? 12'h000 : {1'b1, smaller[10:0]};
    sum_distance <= larger[15:11] - smaller[15:11];
  end

  assign aligned_small = (sum_distance >= 5'd12) ? 12'h000 : (sum_small >> sum_distance);
  assign fraction_total = {2'b01, sum_mantissa} + {1'b0, aligned_small};

  always_ff @(posedge pipeline_clock) begin
    candidate_doppler <= sum_doppler;
    candidate_edge <= sum_edge;
    if (sum_zero) begin
      candidate <= 16'h0000;
    end else if (fraction_total[12] && sum_exponent == 5'd31) begin
      candidate <= 16'hFFFF;
    end else if (fraction_total[12]) begin
      candidate <= {sum_exponent + 5'd1, fraction_total[11:1]};
    end else begin
      candidate <= {sum_exponent, fraction_total[10:0]};
    end
  end

  // PIPELINE VALIDS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_candidate <= 1'b0;
      access_dump <= 1'b0;
      read_candidate <= 1'b0;
      read_dump <= 1'b0;
      pair_valid <= 1'b0;
      sum_valid <= 1'b0;
      candidate_valid <= 1'b0;
    end else begin
      access_valid <= read_enable;
      access_candidate <= scan_issue;
      access_dump <= dump_issue;
      read_candidate <= access_candidate;
      read_dump <= access_dump;
      pair_valid <= read_candidate;
      sum_valid <= pair_valid;
      candidate_valid <= sum_valid;
    end
  end

  // BEST AND RUNNER-UP
  // The delays just outside the zone are kept for the edge test and do not compete
  always_ff @(posedge pipeline_clock) begin
    if (state == PAIR_ZONE) begin
      best <= 16'h0000;
      runner <= 16'h0000;
      best_position <= '0;
      best_doppler <= 1'b0;
      candidate_position <= '0;
    end else if (candidate_valid) begin
      if (candidate_edge[0]) begin
        outside_before <= candidate;
      end else if (candidate_edge[1]) begin
        outside_after <= candidate;
      end else begin
        if (candidate > best) begin
          runner <= best;
          best <= candidate;
          best_position <= candidate_position;
          best_doppler <= candidate_doppler;
        end else if (candidate > runner) begin
          runner <= candidate;
        end
        candidate_position <= candidate_position + 10'd1;
      end
    end
  end

  // ZONE TEST
  // The best must reach THRESHOLD and the scaled root peak, and on a zone edge also the paired metric
  // just outside it. The test at the last delay is strict where the delay after it lies in another zone,
  // so a tie between two zones is reported once, in the later one. After the last zone that delay lies in
  // a zone only with ZONES * NCS = 839, which the legal range allows only as one zone of 839 delays.
  // A flat zone's best sits on its first delay, where a tie still passes.
  assign first_edge = (best_position == 10'd0);
  assign last_edge = (best_position == 10'(config_value.ncs - 10'd1));
  assign after_in_zone = (zone != config_value.zones - 7'd1) || (config_value.ncs == 10'd839);
  assign detected = (best >= config_value.threshold) && (best >= peak_floor)
                    && (!first_edge || best >= outside_before)
                    && (!last_edge || best > outside_after || (!after_in_zone && best == outside_after));

  // REPORTS
  assign preamble = config_value.first + 6'(zone);
  assign detection_word = {2'd1, config_value.occasion, config_value.root, preamble, best_doppler, best_position,
                           8'd0, best, runner};
  assign end_word = {2'd2, config_value.occasion, config_value.roots, detections, 3'd0, energy};
  assign dump_word = {2'd3, config_value.root, dump_delay, 1'b0, read_minus, read_plus, read_main};
  assign end_report = config_value.last | config_value.empty;

  always_comb begin
    report_push = 1'b0;
    report_data = dump_word;
    if (state == PAIR_TEST) begin
      report_push = detected & queue_space;
      report_data = detection_word;
    end else if (state == PAIR_END) begin
      report_push = end_report & queue_space;
      report_data = end_word;
    end else if (read_dump) begin
      report_push = 1'b1;
    end
  end

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= PAIR_IDLE;
      detections <= '0;
      zone <= '0;
      scan_count <= '0;
      scan_first <= 1'b0;
      scan_main <= '0;
      scan_plus <= '0;
      scan_minus <= '0;
      dump_delay <= '0;
    end else begin
      if (read_enable) begin
        scan_count <= scan_count - 11'd1;
        scan_first <= 1'b0;
        scan_main <= advance(scan_main, scan_step, ~config_value.dump);
        scan_plus <= advance(scan_plus, scan_step, ~config_value.dump);
        scan_minus <= advance(scan_minus, scan_step, ~config_value.dump);
      end
      if (read_dump) begin
        dump_delay <= dump_delay + 10'd3;
      end

      case (state)
        PAIR_IDLE: begin
          if (handoff) begin
            state <= PAIR_PREPARE;
          end
        end
        PAIR_PREPARE: begin
          // Each zone rewinds the counters by two from the delay after the previous zone's last read
          zone <= '0;
          dump_delay <= '0;
          if (config_value.dump) begin
            scan_main <= 10'd0;
            scan_plus <= 10'd1;
            scan_minus <= 10'd2;
          end else begin
            scan_main <= 10'd1;
            scan_plus <= advance(u_folded, 10'd1, 1'b1);
            scan_minus <= retreat(10'd1, u_folded);
          end
          if (config_value.empty) begin
            state <= PAIR_END;
          end else if (config_value.dump) begin
            state <= PAIR_DUMP;
          end else begin
            state <= PAIR_ZONE;
          end
        end
        PAIR_ZONE: begin
          scan_count <= 11'(config_value.ncs) + 11'd2;
          scan_first <= 1'b1;
          scan_main <= retreat(scan_main, 10'd2);
          scan_plus <= retreat(scan_plus, 10'd2);
          scan_minus <= retreat(scan_minus, 10'd2);
          if (zone == config_value.zones) begin
            state <= PAIR_END;
          end else begin
            state <= PAIR_SCAN;
          end
        end
        PAIR_SCAN: begin
          if (!scan_issue) begin
            state <= PAIR_DRAIN;
          end
        end
        PAIR_DRAIN: begin
          if (!(access_candidate || read_candidate || pair_valid || sum_valid || candidate_valid)) begin
            state <= PAIR_TEST;
          end
        end
        PAIR_TEST: begin
          if (!detected || queue_space) begin
            zone <= zone + 7'd1;
            state <= PAIR_ZONE;
          end
          if (detected && queue_space && detections != 8'hFF) begin
            detections <= detections + 8'd1;
          end
        end
        PAIR_DUMP: begin
          if (scan_main >= 10'd840 && !access_dump && !read_dump) begin
            state <= PAIR_END;
          end
        end
        default: begin
          if (!end_report) begin
            state <= PAIR_IDLE;
          end else if (queue_space) begin
            state <= PAIR_IDLE;
            detections <= '0;
          end
        end
      endcase
    end
  end

endmodule
