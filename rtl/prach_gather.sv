// Gathers each root's lag sums and energy from the four slices and feeds them to the rotator lanes.
module prach_gather
  import prach_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                reset_window,   // reset asserted or released less than eight cycles ago

  // root offer
  input  logic                root_valid,
  input  root_config_t        root_config,
  output logic                root_ready,
  output logic                gather_done,

  // slice link
  output logic [3:0]          request_valid,
  output logic [3:0][7:0]     request_address,
  input  logic [3:0]          response_valid,
  input  logic [3:0][63:0]    response_data,

  // transform feed
  output logic                feed_valid,
  output logic                feed_first,
  output logic                feed_last,
  output logic [8:0]          feed_pair,
  output logic signed [33:0]  lag_re,
  output logic signed [33:0]  lag_im,
  output logic signed [34:0]  lag_sum,
  output logic                root_start,
  output logic [44:0]         root_energy,
  input  logic                root_written,
  output logic                transform_busy,
  output logic                lag_moving,     // the lanes' products and terms follow a new lag

  // handoff to the pairing
  input  logic                pair_idle,
  output logic                handoff,
  output root_config_t        handoff_config
);

  typedef enum logic [1:0] {
    GATHER_IDLE,
    GATHER_WAIT,
    GATHER_ADD,
    GATHER_STORE
  } gather_state_t;

  typedef enum logic [1:0] {
    TRANSFORM_IDLE,
    TRANSFORM_FEED,
    TRANSFORM_DRAIN,
    TRANSFORM_HANDOFF
  } transform_state_t;

  gather_state_t    gather_state;
  transform_state_t transform_state;

  logic         gather_bank;
  logic         transform_bank;
  logic [1:0]   bank_full;

  logic         ready_seen;
  logic         accept;
  logic         energy_phase;             // the request in flight reads the energy
  logic [4:0]   lag_count;
  logic [3:0]   arrived;
  logic [1:0]   slice;
  logic         issue;
  logic [7:0]   issue_address;
  logic         store_lag;
  logic         store_energy;

  logic [63:0]  slice_word;
  logic [33:0]  base_low;
  logic [33:0]  base_high;
  logic [33:0]  addend_low;
  logic [33:0]  addend_high;
  logic [34:0]  total_low;
  logic [33:0]  total_high;
  logic [33:0]  sum_low;
  logic [33:0]  sum_high;
  logic [67:0]  accumulated;

  logic [67:0]  bank_head [2];
  logic [44:0]  bank_energy [2];
  root_config_t bank_config [2];

  logic [4:0]   feed_lag;
  logic [2:0]   feed_delay;
  logic         rotate;
  logic [67:0]  head;

  logic         sum_enable;
  logic         sum_clock;
  logic         head_moved;
  logic [1:0]   lag_moved;
  logic         feed_enable;
  logic         feed_clock;

  // ROOT ACCEPTANCE
  // Valid and ready are both registered at the boundary, so a transfer is seen one cycle after it
  // happened. Ready is therefore never high in two cycles running.
  assign accept = root_valid & ready_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      root_ready <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      root_ready <= (gather_state == GATHER_IDLE) & ~bank_full[gather_bank] & ~root_ready & ~accept;
      ready_seen <= root_ready;
    end
  end

  // REQUESTS
  assign store_lag = (gather_state == GATHER_STORE) & ~energy_phase;
  assign store_energy = (gather_state == GATHER_STORE) & energy_phase;
  assign issue = accept | store_lag;

  always_comb begin
    if (accept) begin
      issue_address = root_config.empty ? ENERGY_ADDRESS : 8'(root_config.root) * 8'd24;
    end else if (lag_count == 5'd23) begin
      issue_address = ENERGY_ADDRESS;
    end else begin
      issue_address = request_address[0] + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= '0;
      request_address <= '0;
    end else begin
      request_valid <= {4{issue}};
      if (issue) begin
        request_address <= {4{issue_address}};
      end
    end
  end

  // GATHER SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gather_state <= GATHER_IDLE;
      gather_bank <= 1'b0;
      energy_phase <= 1'b0;
      lag_count <= '0;
      arrived <= '0;
      slice <= '0;
      gather_done <= 1'b0;
    end else begin
      gather_done <= store_energy;
      if (issue) begin
        arrived <= '0;
      end else begin
        arrived <= arrived | response_valid;
      end

      case (gather_state)
        GATHER_IDLE: begin
          if (accept) begin
            gather_state <= GATHER_WAIT;
            energy_phase <= root_config.empty;
            lag_count <= '0;
          end
        end
        GATHER_WAIT: begin
          if (&arrived) begin
            gather_state <= GATHER_ADD;
            slice <= '0;
          end
        end
        GATHER_ADD: begin
          slice <= slice + 2'd1;
          if (slice == 2'd3) begin
            gather_state <= GATHER_STORE;
          end
        end
        default: begin
          if (energy_phase) begin
            gather_state <= GATHER_IDLE;
            gather_bank <= ~gather_bank;
          end else begin
            gather_state <= GATHER_WAIT;
            lag_count <= lag_count + 5'd1;
            energy_phase <= (lag_count == 5'd23);
          end
        end
      endcase
    end
  end

  // FOUR-SLICE SUM
  // One adder takes the slices in turn. Lag sums add as two 34-bit halves (re low, im high), and the
  // energy adds as one 45-bit word across both, with the low half's carry let through.
  assign slice_word = response_data[slice];

  always_comb begin
    if (energy_phase) begin
      addend_low = slice_word[33:0];
      addend_high = {25'b0, slice_word[42:34]};
    end else begin
      addend_low = {{2{slice_word[31]}}, slice_word[31:0]};
      addend_high = {{2{slice_word[63]}}, slice_word[63:32]};
    end
    if (slice == 2'd0) begin
      base_low = '0;
      base_high = '0;
    end else begin
      base_low = sum_low;
      base_high = sum_high;
    end
  end

  assign total_low = {1'b0, base_low} + {1'b0, addend_low};
  assign total_high = base_high + addend_high + {33'b0, energy_phase & total_low[34]};

  assign sum_enable = (gather_state == GATHER_ADD) | reset_window;

  prach_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (sum_enable),
    .scan_en   (scan_en),
    .gated_clk (sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    if (gather_state == GATHER_ADD) begin
      sum_low <= total_low[33:0];
      sum_high <= total_high;
    end
  end

  assign accumulated = {sum_high, sum_low};

  // BANKS
  // Each bank's lag sums form a shift register with lag 1 at its head. The gather shifts new sums in
  // at the tail, and the transform rotates the full bank once a lag.
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic        lag_shift;
    logic        energy_load;
    logic        config_load;
    logic        lag_clock;
    logic        energy_clock;
    logic        config_clock;
    logic [67:0] lags [24];
    logic [44:0] energy;
    root_config_t config_value;

    assign lag_shift = (store_lag & (gather_bank == 1'(b))) | (rotate & (transform_bank == 1'(b)));
    assign energy_load = store_energy & (gather_bank == 1'(b));
    assign config_load = accept & (gather_bank == 1'(b));

    prach_clock_gate u_lag_gate (
      .clk       (clk),
      .enable    (lag_shift),
      .scan_en   (scan_en),
      .gated_clk (lag_clock)
    );

    prach_clock_gate u_energy_gate (
      .clk       (clk),
      .enable    (energy_load),
      .scan_en   (scan_en),
      .gated_clk (energy_clock)
    );

    prach_clock_gate u_config_gate (
      .clk       (clk),
      .enable    (config_load),
      .scan_en   (scan_en),
      .gated_clk (config_clock)
    );

    // Odd stages hold the complement, so each flop's inverted output drives the next stage directly
    always_ff @(posedge lag_clock) begin
      for (int i = 0; i < 23; i++) begin
        lags[i] <= ~lags[i + 1];
      end
      lags[23] <= bank_full[b] ? ~lags[0] : ~accumulated;
    end

    always_ff @(posedge energy_clock) begin
      energy <= {sum_high[10:0], sum_low};
    end

    always_ff @(posedge config_clock) begin
      config_value <= root_config;
    end

    assign bank_head[b] = lags[0];
    assign bank_energy[b] = energy;
    assign bank_config[b] = config_value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_full <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (store_energy && gather_bank == 1'(b)) begin
          bank_full[b] <= 1'b1;
        end else if (handoff && transform_bank == 1'(b)) begin
          bank_full[b] <= 1'b0;
        end
      end
    end
  end

  // TRANSFORM SEQUENCE
  // The lanes get lag l of a delay pair in cycle c and have its tone ready in cycle c+4, so the bank
  // rotates three cycles behind the feed and its head is registered once more.
  assign feed_valid = (transform_state == TRANSFORM_FEED);
  assign feed_first = (feed_lag == 5'd0);
  assign feed_last = (feed_lag == 5'd23);
  assign handoff = (transform_state == TRANSFORM_HANDOFF) & pair_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transform_state <= TRANSFORM_IDLE;
      transform_bank <= 1'b0;
      feed_lag <= '0;
      feed_pair <= '0;
      root_start <= 1'b0;
    end else begin
      root_start <= 1'b0;
      case (transform_state)
        TRANSFORM_IDLE: begin
          feed_lag <= '0;
          feed_pair <= '0;
          if (bank_full[transform_bank]) begin
            if (bank_config[transform_bank].empty) begin
              transform_state <= TRANSFORM_HANDOFF;
            end else begin
              transform_state <= TRANSFORM_FEED;
              root_start <= 1'b1;
            end
          end
        end
        TRANSFORM_FEED: begin
          if (feed_last) begin
            feed_lag <= '0;
            feed_pair <= feed_pair + 9'd1;
            if (feed_pair == 9'd419) begin
              transform_state <= TRANSFORM_DRAIN;
            end
          end else begin
            feed_lag <= feed_lag + 5'd1;
          end
        end
        TRANSFORM_DRAIN: begin
          if (root_written) begin
            transform_state <= TRANSFORM_HANDOFF;
          end
        end
        default: begin
          if (pair_idle) begin
            transform_state <= TRANSFORM_IDLE;
            transform_bank <= ~transform_bank;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_delay <= '0;
    end else begin
      feed_delay <= {feed_delay[1:0], feed_valid};
    end
  end

  assign rotate = feed_delay[2];
  assign head = bank_head[transform_bank];
  assign transform_busy = (transform_state == TRANSFORM_FEED) | (transform_state == TRANSFORM_DRAIN);

  // LANE FEED GATE
  // The head moves when the transform bank shifts or the banks swap at a handoff. The lanes' products
  // follow one cycle after the lag registers and their terms two cycles after.
  always_ff @(posedge clk) begin
    head_moved <= rotate | (store_lag & (gather_bank == transform_bank)) | handoff;
    lag_moved <= {lag_moved[0], head_moved};
  end

  assign lag_moving = |lag_moved;
  assign feed_enable = head_moved | reset_window;

  prach_clock_gate u_feed_gate (
    .clk       (clk),
    .enable    (feed_enable),
    .scan_en   (scan_en),
    .gated_clk (feed_clock)
  );

  // The lanes multiply the tone by re + im, which is formed here once for both
  always_ff @(posedge feed_clock) begin
    lag_re <= head[33:0];
    lag_im <= head[67:34];
    lag_sum <= 35'(signed'(head[33:0])) + 35'(signed'(head[67:34]));
  end

  assign root_energy = bank_energy[transform_bank];
  assign handoff_config = bank_config[transform_bank];

endmodule
