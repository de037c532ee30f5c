// SLICE INPUT
module prach_slice_input_gate_check
  import prach_pkg::*;
(
  input logic               clk,
  input logic               rst_n,
  input logic               input_enable,
  input logic               write_stage_enable,
  input logic               square_enable,
  input logic               stream_enable,
  input logic               total_enable,
  input logic [1:0]         skid_count,
  input logic               beat_valid,
  input logic               run_beat,
  input logic               write_bank,
  input logic               load_bank,
  input logic [8:0]         write_word,
  input logic [9:0]         bin_count,
  input logic [63:0]        write_data,
  input logic               complete,
  input logic [31:0]        head_data,
  input logic [31:0]        even_bin,
  input logic [31:0]        energy_bin,
  input logic signed [7:0]  high_i,
  input logic signed [7:0]  high_q,
  input logic signed [8:0]  low_i,
  input logic signed [8:0]  low_q,
  input logic [15:0]        high_squares,
  input logic [16:0]        low_squares,
  input logic signed [15:0] cross_i,
  input logic signed [15:0] cross_q,
  input logic [31:0]        bin_energy,
  input logic               energy_valid [3],
  input logic               stream_energy_done
);

  // A compare with unknown bits passes, so four-state runs check the known bits only.
  logic write_stage_held;
  logic squares_held;

  assign write_stage_held = write_bank == load_bank && write_word == bin_count[9:1]
                            && write_data == (complete ? {32'd0, head_data} : {head_data, even_bin})
                            && energy_bin == head_data;
  assign squares_held = high_squares == 16'(high_i * high_i) + 16'(high_q * high_q)
                        && low_squares == 17'(energy_bin[7:0] * energy_bin[7:0])
                                          + 17'(energy_bin[23:16] * energy_bin[23:16])
                        && cross_i == 16'(high_i * low_i) && cross_q == 16'(high_q * low_q)
                        && bin_energy == ({16'd0, high_squares} << 16)
                                         + ((32'(cross_i) + 32'(cross_q)) <<< 9) + {15'd0, low_squares};

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (input_enable || (skid_count == 2'd0 && !beat_valid && !run_beat))
        else $error("%m: skid or even bin change behind a closed gate");
      assert (write_stage_enable || write_stage_held !== 1'b0)
        else $error("%m: write stage change behind a closed gate");
      assert (square_enable || squares_held !== 1'b0)
        else $error("%m: energy square change behind a closed gate");
      assert (stream_enable || !energy_valid[2]) else $error("%m: stream energy change behind a closed gate");
      assert (total_enable || !stream_energy_done) else $error("%m: energy total change behind a closed gate");
    end
  end

endmodule

bind prach_slice_input prach_slice_input_gate_check u_gate_check (.*);

// SPECTRUM BANK
module prach_spectrum_bank_gate_check (
  input logic clk,
  input logic rst_n,
  input logic data_enable,
  input logic read_pending
);

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (data_enable || !read_pending) else $error("%m: read data change behind a closed gate");
    end
  end

endmodule

bind prach_spectrum_bank prach_spectrum_bank_gate_check u_gate_check (.*);

// LAG WINDOW
module prach_lag_window_gate_check
  import prach_pkg::*;
(
  input logic                   clk,
  input logic                   rst_n,
  input logic                   bin_enable,
  input logic [1:0]             step_run,
  input logic [31:0]            window [LAGS + 1],
  input logic [31:0]            near_bin,
  input logic [LANES-1:0][31:0] tapped,
  input logic [LANES-1:0][31:0] far_bin
);

  // A compare with unknown bits passes, so four-state runs check the known bits only.
  logic bins_held;

  assign bins_held = (step_run[1] ? window[0] : '0) == near_bin && tapped == far_bin;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (bin_enable || bins_held !== 1'b0) else $error("%m: lane input change behind a closed gate");
    end
  end

endmodule

bind prach_lag_window prach_lag_window_gate_check u_gate_check (.*);

// LAG LANE
module prach_lag_lane_gate_check
  import prach_pkg::*;
#(
  localparam int PART_W = PRODUCT_W + 7,
  localparam int HIGH_W = DEROTATED_W + 9
) (
  input logic                          clk,
  input logic                          rst_n,
  input logic                          active,
  input logic signed [15:0]            near_i,
  input logic signed [15:0]            near_q,
  input logic signed [7:0]             far_i_high,
  input logic signed [8:0]             far_i_low,
  input logic signed [7:0]             far_q_high,
  input logic signed [8:0]             far_q_low,
  input logic signed [23:0]            ii_high,
  input logic signed [23:0]            ii_low,
  input logic signed [23:0]            qq_high,
  input logic signed [23:0]            qq_low,
  input logic signed [23:0]            qi_high,
  input logic signed [23:0]            qi_low,
  input logic signed [23:0]            iq_high,
  input logic signed [23:0]            iq_low,
  input logic signed [PRODUCT_W-1:0]   product_re,
  input logic signed [PRODUCT_W-1:0]   product_im,
  input logic signed [HIGH_W-1:0]      real_high_whole,
  input logic signed [PART_W-1:0]      real_low_whole,
  input logic signed [HIGH_W-1:0]      imag_high_whole,
  input logic signed [PART_W-1:0]      imag_low_whole,
  input logic signed [HIGH_W-1:0]      real_high,
  input logic signed [PART_W-1:6]      real_low,
  input logic signed [HIGH_W-1:0]      imag_high,
  input logic signed [PART_W-1:6]      imag_low,
  input logic signed [HIGH_W-1:0]      rotated_re,
  input logic signed [HIGH_W-1:0]      rotated_im,
  input logic signed [DEROTATED_W-1:0] derotated_re,
  input logic signed [DEROTATED_W-1:0] derotated_im,
  input logic signed [LANE_SUM_W-1:0]  sum_re,
  input logic signed [LANE_SUM_W-1:0]  sum_im,
  input logic                          sum_first
);

  logic products_held;
  logic derotation_held;
  logic sums_held;

  assign products_held = ii_high == near_i * far_i_high && ii_low == near_i * far_i_low
                         && qq_high == near_q * far_q_high && qq_low == near_q * far_q_low
                         && qi_high == near_q * far_i_high && qi_low == near_q * far_i_low
                         && iq_high == near_i * far_q_high && iq_low == near_i * far_q_low
                         && product_re == (PRODUCT_W'(ii_high) <<< 8) + PRODUCT_W'(ii_low)
                                          + (PRODUCT_W'(qq_high) <<< 8) + PRODUCT_W'(qq_low)
                         && product_im == (PRODUCT_W'(qi_high) <<< 8) + PRODUCT_W'(qi_low)
                                          - (PRODUCT_W'(iq_high) <<< 8) - PRODUCT_W'(iq_low);
  assign derotation_held = real_high == real_high_whole && real_low == real_low_whole[PART_W-1:6]
                           && imag_high == imag_high_whole && imag_low == imag_low_whole[PART_W-1:6]
                           && derotated_re == rotated_re[HIGH_W-1:9]
                           && derotated_im == rotated_im[HIGH_W-1:9];
  assign sums_held = sum_re == (sum_first ? '0 : sum_re) + LANE_SUM_W'(derotated_re)
                     && sum_im == (sum_first ? '0 : sum_im) + LANE_SUM_W'(derotated_im);

  // A compare with unknown bits passes, so four-state runs check the known bits only.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (active || (products_held && derotation_held && sums_held) !== 1'b0)
        else $error("%m: lane datapath change behind a closed gate");
    end
  end

endmodule

bind prach_lag_lane prach_lag_lane_gate_check u_gate_check (.*);

// LAG STORE
module prach_lag_store_gate_check
  import prach_pkg::*;
(
  input logic                  clk,
  input logic                  rst_n,
  input logic                  entry_enable,
  input logic                  stored_enable,
  input logic                  value_enable,
  input logic [1:0]            read_lane,
  input logic [7:0]            read_entry,
  input logic [1:0]            lane_index [2],
  input logic [7:0]            lane_entry [2],
  input logic                  lane_pending [2],
  input logic                  gather_pending [2],
  input logic [63:0]           write_value,
  input logic [STORE_W-1:0]    base_re,
  input logic [STORE_W-1:0]    base_im,
  input logic [STORE_W-1:0]    lane_value_re,
  input logic [STORE_W-1:0]    lane_value_im,
  input logic [LANE_SUM_W-1:0] lane_re,
  input logic [LANE_SUM_W-1:0] lane_im
);

  // A compare with unknown bits passes, so four-state runs check the known bits only.
  logic entries_held;
  logic value_held;

  assign entries_held = lane_index[0] == read_lane && lane_entry[0] == read_entry
                        && lane_index[1] == lane_index[0] && lane_entry[1] == lane_entry[0];
  assign value_held = write_value[31:0] == base_re + lane_value_re + STORE_W'(lane_re[7])
                      && write_value[63:32] == base_im + lane_value_im + STORE_W'(lane_im[7]);

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (entry_enable || entries_held !== 1'b0) else $error("%m: entry change behind a closed gate");
      assert (stored_enable || !(lane_pending[0] || gather_pending[0]))
        else $error("%m: stored word change behind a closed gate");
      assert (value_enable || value_held !== 1'b0) else $error("%m: write value change behind a closed gate");
    end
  end

endmodule

bind prach_lag_store prach_lag_store_gate_check u_gate_check (.*);

// GATHER
module prach_gather_gate_check (
  input logic               clk,
  input logic               rst_n,
  input logic               sum_enable,
  input logic               feed_enable,
  input logic [1:0]         gather_state,
  input logic [67:0]        head,
  input logic signed [33:0] lag_re,
  input logic signed [33:0] lag_im,
  input logic signed [34:0] lag_sum
);

  localparam logic [1:0] GATHER_ADD = 2'd2;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (sum_enable || gather_state != GATHER_ADD)
        else $error("gather sum changes behind a closed gate");
      assert (feed_enable
              || {head, 35'(signed'(head[33:0])) + 35'(signed'(head[67:34]))} === {lag_im, lag_re, lag_sum})
        else $error("lane feed changes behind a closed gate");
    end
  end

endmodule

bind prach_gather prach_gather_gate_check u_gate_check (.*);

// ROTATOR LANE
module prach_rotator_lane_gate_check (
  input logic               clk,
  input logic               rst_n,
  input logic               lane_enable,
  input logic [5:0]         valid_delay,
  input logic [11:0]        tone_re,
  input logic [11:0]        tone_im,
  input logic signed [11:0] cosine,
  input logic signed [12:0] tone_minus,
  input logic signed [12:0] tone_plus,
  input logic signed [6:0]  cosine_low,
  input logic signed [5:0]  cosine_high,
  input logic signed [6:0]  minus_low,
  input logic signed [6:0]  minus_high,
  input logic signed [6:0]  plus_low,
  input logic signed [6:0]  plus_high,
  input logic signed [33:0] lag_re,
  input logic signed [33:0] lag_im,
  input logic signed [34:0] lag_sum,
  input logic signed [40:0] sum_cosine_low,
  input logic signed [40:0] sum_cosine_high,
  input logic signed [40:0] re_minus_low,
  input logic signed [40:0] re_minus_high,
  input logic signed [40:0] im_plus_low,
  input logic signed [40:0] im_plus_high,
  input logic signed [47:0] rounded_re,
  input logic signed [47:0] rounded_im,
  input logic signed [34:0] term_re,
  input logic signed [34:0] term_im
);

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (lane_enable || (!(valid_delay[0] || valid_delay[1])
              && {cosine, tone_minus, tone_plus} === {tone_re, -13'(signed'(tone_im)) - 13'(signed'(tone_re)),
                                                     13'(signed'(tone_re)) - 13'(signed'(tone_im))}
              && {sum_cosine_low, sum_cosine_high, re_minus_low, re_minus_high, im_plus_low, im_plus_high}
                 === {41'(lag_sum * cosine_low), 41'(lag_sum * cosine_high), 41'(lag_re * minus_low),
                     41'(lag_re * minus_high), 41'(lag_im * plus_low), 41'(lag_im * plus_high)}
              && {term_re, term_im} === {35'(rounded_re >>> 11), 35'(rounded_im >>> 11)}))
        else $error("rotator lane changes behind a closed gate");
    end
  end

endmodule

bind prach_rotator_lane prach_rotator_lane_gate_check u_gate_check (.*);

// NORMALIZER
module prach_normalizer_gate_check (
  input logic               clk,
  input logic               rst_n,
  input logic               datapath_enable,
  input logic [4:0]         step,
  input logic               root_start,
  input logic signed [39:0] sum_re,
  input logic signed [39:0] sum_im,
  input logic signed [45:0] operand_re,
  input logic signed [39:0] operand_im,
  input logic signed [7:0]  square_high,
  input logic signed [9:0]  square_low,
  input logic signed [15:0] high_high,
  input logic signed [17:0] high_low,
  input logic signed [19:0] low_low
);

  localparam logic [4:0] STEP_IDLE = 5'd0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (datapath_enable || (step == STEP_IDLE && !root_start
              && operand_re === 46'(sum_re) && operand_im === sum_im
              && {high_high, high_low, low_low}
                 === {16'(square_high * square_high), 18'(square_high * square_low), 20'(square_low * square_low)}))
        else $error("normalizer datapath changes behind a closed gate");
    end
  end

endmodule

bind prach_normalizer prach_normalizer_gate_check u_gate_check (.*);

// POWER STORE
module prach_power_store_gate_check (
  input logic        clk,
  input logic        rst_n,
  input logic        metric_enable,
  input logic        metric_valid,
  input logic        root_start,
  input logic        peak_update,
  input logic [15:0] pair_peak,
  input logic [15:0] peak
);

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (metric_enable || !(metric_valid || root_start || (peak_update && pair_peak > peak)))
        else $error("power store metric registers change behind a closed gate");
    end
  end

endmodule

bind prach_power_store prach_power_store_gate_check u_gate_check (.*);

// PEAK PAIR
module prach_peak_pair_gate_check (
  input logic        clk,
  input logic        rst_n,
  input logic        context_enable,
  input logic        pipeline_enable,
  input logic        handoff,
  input logic [2:0]  state,
  input logic        read_enable,
  input logic        access_valid,
  input logic        candidate_valid,
  input logic [1:0]  read_edge,
  input logic [15:0] read_main,
  input logic [15:0] read_plus,
  input logic [15:0] read_minus,
  input logic        alias_minus,
  input logic [1:0]  pair_edge,
  input logic        pair_doppler,
  input logic [15:0] pair_main,
  input logic [15:0] pair_alias,
  input logic [15:0] larger,
  input logic [15:0] smaller,
  input logic [1:0]  sum_edge,
  input logic        sum_doppler,
  input logic        sum_zero,
  input logic [4:0]  sum_exponent,
  input logic [10:0] sum_mantissa,
  input logic [11:0] sum_small,
  input logic [4:0]  sum_distance,
  input logic [12:0] fraction_total,
  input logic [1:0]  candidate_edge,
  input logic        candidate_doppler,
  input logic [15:0] candidate
);

  localparam logic [2:0] PAIR_IDLE = 3'd0;
  localparam logic [2:0] PAIR_ZONE = 3'd2;

  logic [15:0] candidate_next;

  assign candidate_next = sum_zero ? 16'h0000
                          : (fraction_total[12] && sum_exponent == 5'd31) ? 16'hFFFF
                          : fraction_total[12] ? {sum_exponent + 5'd1, fraction_total[11:1]}
                          : {sum_exponent, fraction_total[10:0]};

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (context_enable || !(handoff && state == PAIR_IDLE))
        else $error("pairing context changes behind a closed gate");
      assert (pipeline_enable || (!(read_enable || access_valid || candidate_valid || state == PAIR_ZONE)
              && {pair_main, pair_alias, pair_doppler, pair_edge}
                 === {read_main, alias_minus ? read_minus : read_plus, alias_minus, read_edge}
              && {sum_doppler, sum_edge, sum_zero, sum_exponent, sum_mantissa, sum_small, sum_distance}
                 === {pair_doppler, pair_edge, larger == 16'h0000, larger,
                     (smaller == 16'h0000) ? 12'h000 : {1'b1, smaller[10:0]}, 5'(larger[15:11] - smaller[15:11])}
              && {candidate_doppler, candidate_edge, candidate} === {sum_doppler, sum_edge, candidate_next}))
        else $error("pairing pipeline changes behind a closed gate");
    end
  end

endmodule

bind prach_peak_pair prach_peak_pair_gate_check u_gate_check (.*);

// OCCASION SEQUENCER
module prach_occasion_sequencer_gate_check (
  input logic       clk,
  input logic       rst_n,
  input logic       pass_enable,
  input logic       issue_now,
  input logic [1:0] state
);

  localparam logic [1:0] PREPARE = 2'd1;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (pass_enable || !(issue_now || state == PREPARE))
        else $error("pass registers change behind a closed gate");
    end
  end

endmodule

bind prach_occasion_sequencer prach_occasion_sequencer_gate_check u_gate_check (.*);

// TONE GENERATOR
module prach_tone_generator_gate_check (
  input logic       clk,
  input logic       rst_n,
  input logic       tone_enable,
  input logic       engine_enable,
  input logic       lead_end,
  input logic       running,
  input logic [3:1] tone_delay,
  input logic       engine_start,
  input logic       engine_init,
  input logic       engine_busy
);

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (tone_enable || !(lead_end || running || tone_delay[1] || tone_delay[2]))
        else $error("tone registers change behind a closed gate");
      assert (engine_enable || !lead_end)
        else $error("step registers change behind a closed gate");
      assert (engine_enable || !(engine_start || engine_init || engine_busy))
        else $error("engine registers change behind a closed gate");
    end
  end

endmodule

bind prach_tone_generator prach_tone_generator_gate_check u_gate_check (.*);

// TOP CHANNEL STAGES
module prach_top_gate_check
  import prach_pkg::*;
#(
  localparam int TONE_BUS_W = LANES * 24,
  localparam int COMMAND_W = 16 + TONE_BUS_W
) (
  input logic                  clk,
  input logic                  core_rst_n,
  input logic                  command_enable,
  input logic                  request_enable [4],
  input logic                  response_enable [4],
  input logic [TONE_BUS_W-1:0] tone_data,
  input logic [COMMAND_W-1:0]  slice_command [4],
  input logic [7:0]            combiner_request_addr [4],
  input logic [7:0]            slice_request_addr [4],
  input logic                  slice_response_valid [4]
);

  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      for (int s = 0; s < 4; s++) begin
        assert (command_enable || slice_command[s][TONE_BUS_W-1:0] === tone_data)
          else $error("tone bus stage %0d changes behind a closed gate", s);
        assert (request_enable[s] || slice_request_addr[s] === combiner_request_addr[s])
          else $error("gather request stage %0d changes behind a closed gate", s);
        assert (response_enable[s] || !slice_response_valid[s])
          else $error("gather response stage %0d takes a response behind a closed gate", s);
      end
    end
  end

endmodule

bind prach_top prach_top_gate_check u_gate_check (.*);
