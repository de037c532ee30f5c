// One lag lane: conjugate lag product, derotation by the lane tone and the 839-bin sum.
module prach_lag_lane
  import prach_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic [31:0]                  near_bin,     // X[k], Q in [31:16] and I in [15:0]
  input  logic [31:0]                  far_bin,      // X[k+l]
  input  logic                         bin_first,
  input  logic                         bin_last,
  input  logic [23:0]                  tone,         // T.im in [23:12] and T.re in [11:0], two cycles behind the bins

  output logic signed [LANE_SUM_W-1:0] sum_re,
  output logic signed [LANE_SUM_W-1:0] sum_im,
  output logic                         sum_first,    // the next cycle starts a new sum
  output logic                         sum_valid,    // sum of the pass is complete
  output logic                         active        // the datapath may change in this cycle
);

  // TAGS
  logic [3:0] first_stage;
  logic       last_stage [5];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_stage <= '0;
      for (int stage = 0; stage < 5; stage++) begin
        last_stage[stage] <= 1'b0;
      end
    end else begin
      first_stage <= {first_stage[2:0], bin_first};
      last_stage[0] <= bin_last;
      for (int stage = 1; stage < 5; stage++) begin
        last_stage[stage] <= last_stage[stage - 1];
      end
    end
  end

  assign sum_first = first_stage[3];
  assign sum_valid = last_stage[4];

  // DATAPATH GATE
  // The datapath moves from the first bin until the last bin has reached the sum, four cycles after
  // bin_last. A reset gets the same drain, because it can cut a pass off with products in flight.
  logic       running;
  logic [2:0] drain_count;
  logic       datapath_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      drain_count <= 3'd4;
    end else begin
      if (bin_first) begin
        running <= 1'b1;
      end else if (bin_last) begin
        running <= 1'b0;
      end
      if (bin_last) begin
        drain_count <= 3'd4;
      end else if (drain_count != 3'd0) begin
        drain_count <= drain_count - 3'd1;
      end
    end
  end

  assign active = !rst_n || bin_first || running || drain_count != 3'd0;

  prach_clock_gate u_datapath_gate (
    .clk       (clk),
    .enable    (active),
    .scan_en   (scan_en),
    .gated_clk (datapath_clk)
  );

  // LAG PRODUCT, STAGE 1
  // Each 16x16 product is split on the second factor into a signed high and an unsigned low byte.
  logic signed [15:0] near_i;
  logic signed [15:0] near_q;
  logic signed [15:0] far_i;
  logic signed [15:0] far_q;
  logic signed [7:0]  far_i_high;
  logic signed [8:0]  far_i_low;
  logic signed [7:0]  far_q_high;
  logic signed [8:0]  far_q_low;

  assign near_i = near_bin[15:0];
  assign near_q = near_bin[31:16];
  assign far_i = far_bin[15:0];
  assign far_q = far_bin[31:16];
  assign far_i_high = far_i[15:8];
  assign far_i_low = {1'b0, far_i[7:0]};
  assign far_q_high = far_q[15:8];
  assign far_q_low = {1'b0, far_q[7:0]};

  logic signed [23:0] ii_high;
  logic signed [23:0] ii_low;
  logic signed [23:0] qq_high;
  logic signed [23:0] qq_low;
  logic signed [23:0] qi_high;
  logic signed [23:0] qi_low;
  logic signed [23:0] iq_high;
  logic signed [23:0] iq_low;

  always_ff @(posedge datapath_clk) begin
    ii_high <= near_i * far_i_high;
    ii_low <= near_i * far_i_low;
    qq_high <= near_q * far_q_high;
    qq_low <= near_q * far_q_low;
    qi_high <= near_q * far_i_high;
    qi_low <= near_q * far_i_low;
    iq_high <= near_i * far_q_high;
    iq_low <= near_i * far_q_low;
  end

  // LAG PRODUCT, STAGE 2
  logic signed [PRODUCT_W-1:0] product_re;
  logic signed [PRODUCT_W-1:0] product_im;

  always_ff @(posedge datapath_clk) begin
    product_re <= (PRODUCT_W'(ii_high) <<< 8) + PRODUCT_W'(ii_low) + (PRODUCT_W'(qq_high) <<< 8)
                  + PRODUCT_W'(qq_low);
    product_im <= (PRODUCT_W'(qi_high) <<< 8) + PRODUCT_W'(qi_low) - (PRODUCT_W'(iq_high) <<< 8)
                  - PRODUCT_W'(iq_low);
  end

  // DEROTATION, STAGE 1
  // Each 33x12 product is split on the tone into a signed high and an unsigned low six bits, and
  // the two products of each output part are summed at once.
  logic signed [TONE_W-1:0] tone_re;
  logic signed [TONE_W-1:0] tone_im;
  logic signed [5:0]        tone_re_high;
  logic signed [6:0]        tone_re_low;
  logic signed [5:0]        tone_im_high;
  logic signed [6:0]        tone_im_low;

  assign tone_re = tone[11:0];
  assign tone_im = tone[23:12];
  assign tone_re_high = tone_re[11:6];
  assign tone_re_low = {1'b0, tone_re[5:0]};
  assign tone_im_high = tone_im[11:6];
  assign tone_im_low = {1'b0, tone_im[5:0]};

  // The high sums are kept modulo 2^37 and the low sums without their six lowest bits: v only
  // needs (2^6*high + low + 2^14) >> 15 modulo 2^28, which is (high + (low >> 6) + 2^8) >> 9.
  localparam int PART_W = PRODUCT_W + 7;              // holds a low sum whole
  localparam int HIGH_W = DEROTATED_W + 9;

  logic signed [HIGH_W-1:0] real_high_whole;
  logic signed [PART_W-1:0] real_low_whole;
  logic signed [HIGH_W-1:0] imag_high_whole;
  logic signed [PART_W-1:0] imag_low_whole;

  assign real_high_whole = product_re * tone_re_high + product_im * tone_im_high;
  assign real_low_whole = product_re * tone_re_low + product_im * tone_im_low;
  assign imag_high_whole = product_im * tone_re_high - product_re * tone_im_high;
  assign imag_low_whole = product_im * tone_re_low - product_re * tone_im_low;

  logic signed [HIGH_W-1:0] real_high;
  logic signed [PART_W-1:6] real_low;
  logic signed [HIGH_W-1:0] imag_high;
  logic signed [PART_W-1:6] imag_low;

  always_ff @(posedge datapath_clk) begin
    real_high <= real_high_whole;
    real_low <= real_low_whole[PART_W-1:6];
    imag_high <= imag_high_whole;
    imag_low <= imag_low_whole[PART_W-1:6];
  end

  // DEROTATION, STAGE 2
  localparam logic signed [HIGH_W-1:0] HALF = HIGH_W'(1) <<< 8;

  logic signed [HIGH_W-1:0]      rotated_re;
  logic signed [HIGH_W-1:0]      rotated_im;
  logic signed [DEROTATED_W-1:0] derotated_re;
  logic signed [DEROTATED_W-1:0] derotated_im;

  assign rotated_re = real_high + HIGH_W'(real_low) + HALF;
  assign rotated_im = imag_high + HIGH_W'(imag_low) + HALF;

  always_ff @(posedge datapath_clk) begin
    derotated_re <= rotated_re[HIGH_W-1:9];
    derotated_im <= rotated_im[HIGH_W-1:9];
  end

  // LANE SUM
  always_ff @(posedge datapath_clk) begin
    sum_re <= (sum_first ? '0 : sum_re) + LANE_SUM_W'(derotated_re);
    sum_im <= (sum_first ? '0 : sum_im) + LANE_SUM_W'(derotated_im);
  end

endmodule
