// Rotator lane: turns the lag sums of a root back by the tone of one delay and sums them over the lags.
module prach_rotator_lane #(
  parameter logic LANE = 1'b0                // delay 2j + LANE of pair j
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               reset_window,   // reset asserted or released less than eight cycles ago
  input  logic               lag_moving,     // the lag registers changed one or two cycles ago
  input  logic               feed_valid,
  input  logic               feed_first,
  input  logic               feed_last,
  input  logic [8:0]         feed_pair,
  input  logic signed [33:0] lag_re,         // R(l) four cycles after its feed
  input  logic signed [33:0] lag_im,
  input  logic signed [34:0] lag_sum,        // R(l).re + R(l).im
  output logic               sum_valid,
  output logic signed [39:0] sum_re,
  output logic signed [39:0] sum_im
);

  logic [9:0]         delay;
  logic [10:0]        phase_sum;
  logic [9:0]         phase;
  logic [11:0]        tone_re;
  logic [11:0]        tone_im;

  logic [5:0]         valid_delay;
  logic [5:0]         first_delay;
  logic [5:0]         last_delay;

  logic signed [11:0] cosine;
  logic signed [12:0] tone_minus;
  logic signed [12:0] tone_plus;
  logic signed [6:0]  cosine_low;
  logic signed [5:0]  cosine_high;
  logic signed [6:0]  minus_low;
  logic signed [6:0]  minus_high;
  logic signed [6:0]  plus_low;
  logic signed [6:0]  plus_high;
  logic signed [40:0] sum_cosine_low;
  logic signed [40:0] sum_cosine_high;
  logic signed [40:0] re_minus_low;
  logic signed [40:0] re_minus_high;
  logic signed [40:0] im_plus_low;
  logic signed [40:0] im_plus_high;
  logic signed [47:0] rounded_re;
  logic signed [47:0] rounded_im;
  logic signed [34:0] term_re;
  logic signed [34:0] term_im;

  logic               lane_enable;
  logic               lane_clock;

  // LANE GATE
  // A feed beat moves the phase, then the twiddle, tone terms, products, terms and sum one stage a
  // cycle, so the delayed valids cover its drain. A new lag moves only the products and terms.
  assign lane_enable = feed_valid | (|valid_delay) | lag_moving | reset_window;

  prach_clock_gate u_lane_gate (
    .clk       (clk),
    .enable    (lane_enable),
    .scan_en   (scan_en),
    .gated_clk (lane_clock)
  );

  // PHASE
  // The phase of lag l is l*d mod 839, stepped by d from lag to lag. Delay 839 of the last pair wraps
  // to 0; its sum is never stored.
  assign delay = {feed_pair, LANE};
  assign phase_sum = {1'b0, feed_first ? 10'd0 : phase} + {1'b0, delay};

  always_ff @(posedge lane_clock) begin
    if (feed_valid) begin
      phase <= (phase_sum >= 11'd839) ? 10'(phase_sum - 11'd839) : phase_sum[9:0];
    end
  end

  prach_twiddle u_twiddle (
    .clk     (lane_clock),
    .phase   (phase),
    .tone_re (tone_re),
    .tone_im (tone_im)
  );

  // LAG CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[4:0], feed_valid};
    end
  end

  always_ff @(posedge clk) begin
    first_delay <= {first_delay[4:0], feed_first};
    last_delay <= {last_delay[4:0], feed_last};
  end

  // TONE TERMS
  // R * conj(T) takes three products: k1 = (a + b)c, k2 = a(-d - c) and k3 = b(c - d) give
  // re = k1 - k3 and im = k1 + k2, for R = a + jb and T = c + jd.
  always_ff @(posedge lane_clock) begin
    cosine <= tone_re;
    tone_minus <= -13'(signed'(tone_im)) - 13'(signed'(tone_re));
    tone_plus <= 13'(signed'(tone_re)) - 13'(signed'(tone_im));
  end

  // PARTIAL PRODUCTS
  // Each product is split at tone bit 6 into two narrow ones, which resolve in one cycle
  assign cosine_low = {1'b0, cosine[5:0]};
  assign cosine_high = cosine[11:6];
  assign minus_low = {1'b0, tone_minus[5:0]};
  assign minus_high = tone_minus[12:6];
  assign plus_low = {1'b0, tone_plus[5:0]};
  assign plus_high = tone_plus[12:6];

  always_ff @(posedge lane_clock) begin
    sum_cosine_low <= lag_sum * cosine_low;
    sum_cosine_high <= lag_sum * cosine_high;
    re_minus_low <= lag_re * minus_low;
    re_minus_high <= lag_re * minus_high;
    im_plus_low <= lag_im * plus_low;
    im_plus_high <= lag_im * plus_high;
  end

  // TERMS
  assign rounded_re = ((48'(sum_cosine_high) - 48'(im_plus_high)) <<< 6) + 48'(sum_cosine_low)
                      - 48'(im_plus_low) + 48'sd1024;
  assign rounded_im = ((48'(sum_cosine_high) + 48'(re_minus_high)) <<< 6) + 48'(sum_cosine_low)
                      + 48'(re_minus_low) + 48'sd1024;

  always_ff @(posedge lane_clock) begin
    term_re <= 35'(rounded_re >>> 11);
    term_im <= 35'(rounded_im >>> 11);
  end

  // DELAY SUM
  always_ff @(posedge lane_clock) begin
    if (valid_delay[5]) begin
      sum_re <= (first_delay[5] ? 40'sd0 : sum_re) + 40'(term_re);
      sum_im <= (first_delay[5] ? 40'sd0 : sum_im) + 40'(term_im);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= valid_delay[5] & last_delay[5];
    end
  end

endmodule
