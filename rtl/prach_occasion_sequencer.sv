// Occasion sequencer: alignment, pass issue, final roots for the combiner and the core counters.
module prach_occasion_sequencer
  import prach_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // SLICE STATUS (registered in the channel)
  input  logic [3:0]   align_hold,
  input  logic [7:0]   align_occasion,
  input  logic [3:0]   stream_ready,
  input  logic [7:0]   stream_occasion,
  input  logic [7:0]   stream_index,
  input  logic [3:0]   pass_done,
  input  logic [3:0]   error_short,
  input  logic [3:0]   error_long,

  // ALIGNMENT
  output logic         align_go,
  output logic [1:0]   align_target,

  // PASS ISSUE
  output logic         issue,
  output logic [2:0]   issue_root,
  output logic [4:0]   issue_index,
  output logic [1:0]   issue_stream,
  output logic         issue_last,
  output logic         issue_skip,
  output logic [3:0]   issue_hold,           // slices that skip the pass and keep their stream
  output logic         prepare,
  output logic [9:0]   prepare_u,
  output logic [9:0]   prepare_c,
  output logic [4:0]   prepare_index,
  input  logic         prepared,

  // CONFIGURATION
  input  logic         config_taken,
  input  logic [14:0]  shadow_occasion,
  input  logic [19:0]  shadow_detect,
  input  logic [159:0] shadow_root_a,
  input  logic [103:0] shadow_root_b,

  // COMBINER
  output logic         root_valid,
  input  logic         root_ready,
  input  logic         gather_done,
  output logic [1:0]   cfg_occasion,
  output logic [2:0]   cfg_root,
  output logic [3:0]   cfg_roots,
  output logic         cfg_last,
  output logic         cfg_empty,
  output logic [9:0]   cfg_u,
  output logic [6:0]   cfg_zones,
  output logic [5:0]   cfg_first,
  output logic [9:0]   cfg_ncs,
  output logic [15:0]  cfg_threshold,
  output logic [3:0]   cfg_fraction,
  output logic         cfg_dump,

  // STATUS
  input  logic         end_report,
  output logic [20:0]  core_status,

  // IDLE HOLD
  input  logic         tone_busy,
  input  logic [3:0]   port_busy,            // a beat in a spectrum stage
  input  logic         gather_busy,          // a request or response in a gather stage
  input  logic         report_busy,          // a report in the combiner's output or the report stage
  output logic         idle_hold
);

  localparam logic [9:0] PASS_WAIT = 10'(PASS_SPACING - 1);
  localparam logic [9:0] STREAM_WAIT = 10'(STREAM_SPACING - 1);
  localparam logic [4:0] LAST_PASS = 5'(PASSES - 1);

  typedef enum logic [1:0] {
    IDLE,
    PREPARE,
    WAIT
  } state_t;

  state_t      state;
  logic        aligned;
  logic [1:0]  align_number [4];
  logic [3:0]  align_fits;
  logic        align_found;
  logic [1:0]  align_choice;

  logic [1:0]  stream;
  logic [2:0]  root;
  logic [4:0]  pass;
  logic        first_pass;
  logic        prepared_flag;
  logic [9:0]  wait_count;
  logic        wait_over;
  logic        all_ready;
  logic [1:0]  loaded_number [4];
  logic [3:0]  head;                         // stream 0 loaded
  logic [1:0]  expected;                     // number of the next occasion
  logic [1:0]  target;                       // number of the occasion that starts next
  logic [1:0]  relative [4];                 // loaded number less target, modulo 4
  logic        any_expected;
  logic        any_after;
  logic [3:0]  held_fits;                    // stream 0 with every other stream 0 of its number or the next
  logic        held_found;
  logic [1:0]  held_choice;
  logic [3:0]  stale;
  logic        start_view_ready;             // all_ready, stale and target a cycle back
  logic [3:0]  start_view_stale;
  logic [1:0]  start_view_target;
  logic [3:0]  apart;                        // stream 0 of the next or the previous number
  logic        stream_fits;
  logic        start_ready;
  logic        drop_start;
  logic        dropping;
  logic        retired;                      // no pass in flight a cycle back
  logic [3:0]  drop_keep;
  logic        occasion_start;
  logic        issue_now;
  logic        pass_last;
  logic        pass_skip;
  logic        pass_final;
  logic        mixed_event;

  // occasion set
  logic [1:0]  occasion_number;
  logic [3:0]  occasion_roots;
  logic [9:0]  occasion_u [8];
  logic [9:0]  occasion_c [8];
  logic [6:0]  occasion_zones [8];
  logic [5:0]  occasion_first [8];
  logic [3:0]  shadow_roots;
  logic        occasion_clk;
  logic [3:0]  offer_total;

  // pass completion
  logic [3:0]  tag_final;
  logic [1:0]  tag_write;
  logic [1:0]  tag_read;
  logic [2:0]  tag_count;
  logic [1:0]  done_count [4];
  logic        done_all;
  logic        tag_pop;
  logic [3:0]  final_count;
  logic [3:0]  offered_count;
  logic [3:0]  gathered_count;
  logic        previous_gathered;
  logic        gather_done_q;
  logic        end_report_q;
  logic        root_accept;

  // clock gate and idle hold
  logic        pass_enable;
  logic        pass_clk;
  logic [3:0]  open_count;                   // occasions started and not yet closed by their end report
  logic        closing;
  logic        quiet;

  // counters
  logic [7:0]  occasion_count;
  logic [3:0]  short_count;
  logic [3:0]  long_count;
  logic [3:0]  mixed_count;
  logic [2:0]  short_events;
  logic [2:0]  long_events;

  // ALIGNMENT
  // The target is the held number that no other held number is ahead of by more than one
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      align_number[i] = align_occasion[2*i +: 2];
    end
    for (int i = 0; i < 4; i++) begin
      align_fits[i] = 1'b1;
      for (int j = 0; j < 4; j++) begin
        if (2'(align_number[i] - align_number[j]) > 2'd1) begin
          align_fits[i] = 1'b0;
        end
      end
    end
    align_found = |align_fits;
    align_choice = align_number[0];
    for (int i = 3; i >= 0; i--) begin
      if (align_fits[i]) begin
        align_choice = align_number[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      align_go <= 1'b0;
      align_target <= '0;
    end else begin
      align_go <= 1'b0;
      if (!aligned && align_hold == 4'hF) begin
        aligned <= 1'b1;
        align_go <= 1'b1;
        align_target <= align_choice;
      end
    end
  end

  // STREAM CHECKS
  // Between occasions the next occasion's number is expected: the aligned number after reset, and the
  // started number plus one after each start. The target is the expected number when a slice holds a
  // stream 0 of it, else the number after it when a slice holds a stream 0 of that, else the number of a
  // held stream 0 that every other held stream 0 equals or is one after. A slice whose loaded stream is
  // not a stream 0, or is a stream 0 two or three numbers after the target (so one or two behind it), is
  // stale and drops the stream. An occasion starts once no slice is stale, so every slice holds a stream
  // 0 of the target or of the number after it. Within an occasion, from its stream 0 on, a slice that
  // holds a stream 0 of the number after or before the occasion's sits out the stream and keeps it. A
  // stream 0 two numbers away may be ahead or behind, and runs as loaded.
  assign all_ready = (stream_ready == 4'hF);

  always_comb begin
    any_expected = 1'b0;
    any_after = 1'b0;
    for (int s = 0; s < 4; s++) begin
      loaded_number[s] = stream_occasion[2*s +: 2];
      head[s] = (stream_index[2*s +: 2] == 2'd0);
      if (head[s] && loaded_number[s] == expected) begin
        any_expected = 1'b1;
      end
      if (head[s] && loaded_number[s] == 2'(expected + 2'd1)) begin
        any_after = 1'b1;
      end
    end
    for (int i = 0; i < 4; i++) begin
      held_fits[i] = head[i];
      for (int j = 0; j < 4; j++) begin
        if (head[j] && 2'(loaded_number[j] - loaded_number[i]) > 2'd1) begin
          held_fits[i] = 1'b0;
        end
      end
    end
    held_found = |held_fits;
    held_choice = loaded_number[0];
    for (int i = 3; i >= 0; i--) begin
      if (held_fits[i]) begin
        held_choice = loaded_number[i];
      end
    end
    if (any_expected) begin
      target = expected;
    end else if (any_after) begin
      target = 2'(expected + 2'd1);
    end else if (held_found) begin
      target = held_choice;
    end else begin
      target = expected;
    end
    for (int s = 0; s < 4; s++) begin
      relative[s] = 2'(loaded_number[s] - target);
      stale[s] = !head[s] || relative[s][1];
    end
    stream_fits = 1'b1;
    for (int s = 0; s < 4; s++) begin
      apart[s] = head[s] && loaded_number[s] != occasion_number
                 && loaded_number[s] != 2'(occasion_number + 2'd2);
      if (loaded_number[s] != occasion_number || stream_index[2*s +: 2] != stream) begin
        stream_fits = 1'b0;
      end
    end
  end

  // PASS SEQUENCE
  assign shadow_roots = (shadow_occasion[3:0] > 4'd8) ? 4'd8 : shadow_occasion[3:0];
  // The start decision reads its view of the slices a cycle late, which keeps the occasion gate's enable
  // path short. A loaded stream holds until its release, so the view is never older than the status.
  always_ff @(posedge clk) begin
    start_view_ready <= all_ready;
    start_view_stale <= stale;
    start_view_target <= target;
  end

  assign start_ready = (state == IDLE) & aligned & config_taken & all_ready & start_view_ready;
  assign occasion_start = start_ready & previous_gathered & ~|start_view_stale;

  // A drop is a skipped last pass to the stale slices. The status shows the release only when the pass
  // has retired, so a drop waits for every earlier pass and then decides on the view, which a cycle later
  // holds the status after the release.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retired <= 1'b0;
    end else begin
      retired <= (tag_count == '0);
    end
  end

  assign drop_start = start_ready & (|start_view_stale) & retired & (tag_count == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expected <= '0;
    end else if (align_go) begin
      expected <= align_target;
    end else if (occasion_start) begin
      expected <= 2'(start_view_target + 2'd1);
    end
  end
  assign issue_now = (state == WAIT) & prepared_flag & wait_over & (~first_pass | all_ready);
  assign pass_skip = (occasion_roots == '0);

  // The pass's own flags settle in PREPARE, since root, pass and stream hold until the issue
  always_ff @(posedge clk) begin
    if (state == PREPARE) begin
      pass_last <= pass_skip | ((pass == LAST_PASS) & ({1'b0, root} == occasion_roots - 4'd1));
      pass_final <= (stream == 2'd3) & (pass_skip | (pass == LAST_PASS));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      stream <= '0;
      root <= '0;
      pass <= '0;
      first_pass <= 1'b0;
      dropping <= 1'b0;
      drop_keep <= '0;
      prepare <= 1'b0;
      issue <= 1'b0;
    end else begin
      prepare <= 1'b0;
      issue <= 1'b0;
      case (state)
        IDLE: begin
          if (occasion_start) begin
            stream <= '0;
            root <= '0;
            pass <= '0;
            first_pass <= 1'b1;
            state <= PREPARE;
          end else if (drop_start) begin
            root <= '0;
            pass <= '0;
            first_pass <= 1'b0;
            dropping <= 1'b1;
            drop_keep <= ~start_view_stale;
            state <= PREPARE;
          end
        end
        PREPARE: begin
          prepare <= 1'b1;
          state <= WAIT;
        end
        default: begin
          if (issue_now) begin
            issue <= 1'b1;
            first_pass <= 1'b0;
            state <= PREPARE;
            if (dropping) begin
              dropping <= 1'b0;
              state <= IDLE;
            end else if (pass_last) begin
              stream <= stream + 2'd1;
              root <= '0;
              pass <= '0;
              first_pass <= 1'b1;
              if (stream == 2'd3) begin
                state <= IDLE;
              end
            end else if (pass == LAST_PASS) begin
              root <= root + 3'd1;
              pass <= '0;
            end else begin
              pass <= pass + 5'd1;
            end
          end
        end
      endcase
    end
  end

  // PASS REGISTERS
  // issue_now needs WAIT with the pass prepared and the spacing over, so those registers open the gate
  assign pass_enable = ~rst_n | (state == PREPARE) | ((state == WAIT) & prepared_flag & wait_over);

  prach_clock_gate u_pass_gate (
    .clk       (clk),
    .enable    (pass_enable),
    .scan_en   (scan_en),
    .gated_clk (pass_clk)
  );

  always_ff @(posedge pass_clk) begin
    if (issue_now) begin
      issue_root <= root;
      issue_index <= pass;
      issue_stream <= stream;
      issue_last <= pass_last | dropping;
      issue_skip <= pass_skip | dropping;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_hold <= '0;
    end else if (issue_now && dropping) begin
      issue_hold <= drop_keep;
    end else if (issue_now && first_pass) begin
      issue_hold <= apart;
    end
  end

  always_ff @(posedge pass_clk) begin
    if (state == PREPARE) begin
      prepare_u <= occasion_u[root];
      prepare_c <= occasion_c[root];
      prepare_index <= pass;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prepared_flag <= 1'b0;
    end else if (state == PREPARE) begin
      prepared_flag <= 1'b0;
    end else if (prepared) begin
      prepared_flag <= 1'b1;
    end
  end

  // PASS SPACING
  // wait_over is the registered form of wait_count reaching zero
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= '0;
      wait_over <= 1'b1;
    end else begin
      if (issue_now) begin
        wait_count <= (pass_last | dropping) ? STREAM_WAIT : PASS_WAIT;
      end else if (wait_count != '0) begin
        wait_count <= wait_count - 10'd1;
      end
      wait_over <= ~issue_now & (wait_count <= 10'd1);
    end
  end

  // OCCASION SET
  prach_clock_gate u_occasion_gate (
    .clk       (clk),
    .enable    (occasion_start),
    .scan_en   (scan_en),
    .gated_clk (occasion_clk)
  );

  always_ff @(posedge occasion_clk) begin
    occasion_number <= start_view_target;
    occasion_roots <= shadow_roots;
    cfg_ncs <= shadow_occasion[14:5];
    cfg_dump <= shadow_occasion[4];
    cfg_fraction <= shadow_detect[19:16];
    cfg_threshold <= shadow_detect[15:0];
    for (int r = 0; r < 8; r++) begin
      occasion_u[r] <= shadow_root_a[20*r +: 10];
      occasion_c[r] <= shadow_root_a[20*r + 10 +: 10];
      occasion_zones[r] <= shadow_root_b[13*r +: 7];
      occasion_first[r] <= shadow_root_b[13*r + 7 +: 6];
    end
  end

  assign cfg_occasion = occasion_number;
  assign cfg_roots = occasion_roots;

  // PASS COMPLETION
  // Each issued pass leaves a tag; it retires once every slice has reported its pass done
  always_comb begin
    done_all = 1'b1;
    for (int s = 0; s < 4; s++) begin
      if (done_count[s] == '0) begin
        done_all = 1'b0;
      end
    end
  end

  assign tag_pop = (tag_count != '0) & done_all;

  always_ff @(posedge clk) begin
    if (issue_now) begin
      tag_final[tag_write] <= pass_final & ~dropping;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_write <= '0;
      tag_read <= '0;
      tag_count <= '0;
      for (int s = 0; s < 4; s++) begin
        done_count[s] <= '0;
      end
    end else begin
      if (issue_now) begin
        tag_write <= tag_write + 2'd1;
      end
      if (tag_pop) begin
        tag_read <= tag_read + 2'd1;
      end
      tag_count <= tag_count + {2'b0, issue_now} - {2'b0, tag_pop};
      for (int s = 0; s < 4; s++) begin
        done_count[s] <= done_count[s] + {1'b0, pass_done[s]} - {1'b0, tag_pop};
      end
    end
  end

  // ROOT OFFER
  assign offer_total = pass_skip ? 4'd1 : occasion_roots;
  assign root_accept = root_valid & root_ready;

  always_ff @(posedge clk) begin
    gather_done_q <= gather_done;
    end_report_q <= end_report;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      final_count <= '0;
      offered_count <= '0;
      gathered_count <= '0;
      previous_gathered <= 1'b1;
      root_valid <= 1'b0;
    end else if (occasion_start) begin
      final_count <= '0;
      offered_count <= '0;
      gathered_count <= '0;
      previous_gathered <= 1'b0;
    end else begin
      if (tag_pop && tag_final[tag_read]) begin
        final_count <= final_count + 4'd1;
      end
      if (root_accept) begin
        root_valid <= 1'b0;
        offered_count <= offered_count + 4'd1;
      end else if (!root_valid && offered_count != final_count) begin
        root_valid <= 1'b1;
      end
      if (gather_done_q) begin
        gathered_count <= gathered_count + 4'd1;
        if (gathered_count + 4'd1 == offer_total) begin
          previous_gathered <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!root_valid) begin
      cfg_root <= offered_count[2:0];
      cfg_u <= occasion_u[offered_count[2:0]];
      cfg_zones <= occasion_zones[offered_count[2:0]];
      cfg_first <= occasion_first[offered_count[2:0]];
      cfg_last <= (offered_count + 4'd1 == offer_total);
      cfg_empty <= pass_skip;
    end
  end

  // CORE COUNTERS
  assign mixed_event = (!aligned && align_hold == 4'hF && !align_found) || drop_start
                       || (issue_now && first_pass && !stream_fits);

  always_comb begin
    short_events = '0;
    long_events = '0;
    for (int s = 0; s < 4; s++) begin
      short_events = short_events + {2'b0, error_short[s]};
      long_events = long_events + {2'b0, error_long[s]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occasion_count <= '0;
      short_count <= '0;
      long_count <= '0;
      mixed_count <= '0;
    end else begin
      if (end_report_q) begin
        occasion_count <= occasion_count + 8'd1;
      end
      short_count <= ({1'b0, short_count} + {2'b0, short_events} > 5'd15) ? 4'd15 : short_count + {1'b0, short_events};
      long_count <= ({1'b0, long_count} + {2'b0, long_events} > 5'd15) ? 4'd15 : long_count + {1'b0, long_events};
      if (mixed_event && mixed_count != 4'd15) begin
        mixed_count <= mixed_count + 4'd1;
      end
    end
  end

  assign core_status = {aligned, mixed_count, long_count, short_count, occasion_count};

  // IDLE HOLD
  // Every occasion closes with exactly one end report. A full count sticks until reset, so that it can
  // never run down to zero while an occasion is still open.
  assign closing = end_report_q & (open_count != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_count <= '0;
    end else if (open_count != 4'd15) begin
      if (occasion_start && !closing) begin
        open_count <= open_count + 4'd1;
      end else if (closing && !occasion_start) begin
        open_count <= open_count - 4'd1;
      end
    end
  end

  // Idle only when nothing is issued, offered, gathered, transformed, paired or reported, no slice holds
  // or aligns a stream and no beat waits at a port. A stream that its source pauses mid-way with the port
  // stage empty counts as idle, which is safe because no held unit can start before every slice shows a
  // loaded stream.
  always_comb begin
    quiet = (state == IDLE) & ~prepare & ~issue & ~align_go & (tag_count == '0);
    for (int s = 0; s < 4; s++) begin
      quiet = quiet & (done_count[s] == '0);
    end
    quiet = quiet & ~root_valid & (offered_count == final_count) & previous_gathered & ~gather_done_q;
    quiet = quiet & ~end_report_q & (open_count == '0);
    quiet = quiet & (stream_ready == '0) & (align_hold == '0) & (port_busy == '0);
    quiet = quiet & ~tone_busy & ~gather_busy & ~report_busy;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_hold <= 1'b0;
    end else begin
      idle_hold <= quiet;
    end
  end

endmodule
