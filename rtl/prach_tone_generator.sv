// Lane tone generator and pass command register for the slices.
module prach_tone_generator
  import prach_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                idle_hold,     // nothing in flight, every gate held closed

  // FROM THE SEQUENCER
  input  logic                issue,
  input  logic [2:0]          issue_root,
  input  logic [4:0]          issue_index,
  input  logic [1:0]          issue_stream,
  input  logic                issue_last,
  input  logic                issue_skip,
  input  logic                prepare,
  input  logic [9:0]          prepare_u,
  input  logic [9:0]          prepare_c,
  input  logic [4:0]          prepare_index,
  output logic                prepared,

  // PASS COMMAND AND TONES
  output logic                pass_start,
  output logic [2:0]          pass_root,
  output logic [4:0]          pass_index,
  output logic [1:0]          pass_stream,
  output logic                pass_last,
  output logic                pass_skip,
  output logic [LANES*24-1:0] tone_data,

  // CLOCK GATE STATUS
  output logic                busy,
  output logic                tone_bus_enable
);

  // The phase register leads the tone register by the twiddle's two stages
  localparam logic [4:0] LEAD_LOAD = 5'(TONE_LEAD - 3);
  localparam logic [9:0] RUN_LOAD = 10'(BINS - 1);
  localparam logic [4:0] LANE_COUNT = 5'(LANES);

  logic       lead_active;
  logic [4:0] lead_count;
  logic       lead_end;
  logic       running;
  logic [9:0] run_count;

  logic        engine_pending;
  logic        engine_start;
  logic        engine_init;
  logic        engine_busy;
  logic        engine_reduce;
  logic        engine_primed;
  logic        engine_capture;
  logic [4:0]  lag_base;
  logic [4:0]  lag;
  logic [9:0]  term_u;                       // u * lag
  logic [9:0]  term_next;                    // u * (lag + 1) + c
  logic [9:0]  term_sum;                     // sum over lags of u * lag + c
  logic [10:0] raw_u;
  logic [10:0] raw_next;
  logic [10:0] raw_sum;
  logic [9:0]  reduced_u;
  logic [9:0]  reduced_sum;

  logic [9:0] start_next [LANES];
  logic [9:0] step_next [LANES];
  logic [9:0] phase [LANES];
  logic [9:0] step [LANES];
  logic [9:0] step_wrapped [LANES];           // step - 839, modulo 1024
  logic [9:0] wrap_limit [LANES];             // 839 - step: the phases at which a step wraps

  // clock gates
  logic       tone_window;
  logic       phase_enable;
  logic [3:1] tone_delay;                    // phase_enable one to three cycles back
  logic       tone_enable;
  logic       engine_enable;
  logic       tone_clk;
  logic       engine_clk;

  function automatic logic [9:0] reduce(input logic [10:0] value);
    return (value >= 11'(BINS)) ? 10'(value - 11'(BINS)) : value[9:0];
  endfunction

  // PASS COMMAND
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_start <= 1'b0;
    end else begin
      pass_start <= issue;
    end
  end

  always_ff @(posedge clk) begin
    pass_root <= issue_root;
    pass_index <= issue_index;
    pass_stream <= issue_stream;
    pass_last <= issue_last;
    pass_skip <= issue_skip;
  end

  // TONE TIMING
  // The lane phases load TONE_LEAD - 2 cycles after the command register holds the start and then step once
  // a bin; the run of one pass may still be stepping when the next pass is issued.
  assign lead_end = lead_active & (lead_count == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lead_active <= 1'b0;
      lead_count <= '0;
      running <= 1'b0;
      run_count <= '0;
    end else begin
      if (issue) begin
        lead_active <= 1'b1;
        lead_count <= LEAD_LOAD;
      end else if (lead_end) begin
        lead_active <= 1'b0;
      end else if (lead_active) begin
        lead_count <= lead_count - 5'd1;
      end
      if (lead_end) begin
        running <= 1'b1;
        run_count <= RUN_LOAD;
      end else if (running) begin
        run_count <= run_count - 10'd1;
        if (run_count == 10'd1) begin
          running <= 1'b0;
        end
      end
    end
  end

  // START AND STEP
  // One sweep over the lags 1 .. LANES*(p+1) accumulates u*l and the start phase sum of (u*j + c), and
  // each lane keeps the pair at its own lag. It runs once the previous pass has loaded its phases. Every
  // step takes two cycles, an add and a reduction modulo 839; the first step only moves term_next from c
  // to u + c.
  assign engine_start = engine_pending & ~lead_active & ~issue & ~engine_init & ~engine_busy;
  assign engine_capture = engine_busy & engine_reduce & engine_primed;
  assign reduced_u = reduce(raw_u);
  assign reduced_sum = reduce(raw_sum);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_pending <= 1'b0;
      engine_init <= 1'b0;
      engine_busy <= 1'b0;
      engine_reduce <= 1'b0;
      engine_primed <= 1'b0;
      prepared <= 1'b0;
    end else begin
      prepared <= 1'b0;
      if (prepare) begin
        engine_pending <= 1'b1;
      end else if (engine_start) begin
        engine_pending <= 1'b0;
      end
      engine_init <= engine_start;
      if (engine_init) begin
        engine_busy <= 1'b1;
        engine_reduce <= 1'b0;
        engine_primed <= 1'b0;
      end else if (engine_busy) begin
        engine_reduce <= ~engine_reduce;
        if (engine_reduce) begin
          engine_primed <= 1'b1;
        end
        if (engine_capture && lag == lag_base + LANE_COUNT) begin
          engine_busy <= 1'b0;
          prepared <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge engine_clk) begin
    if (engine_start) begin
      lag_base <= 5'(LANES * prepare_index);
    end
  end

  always_ff @(posedge engine_clk) begin
    if (engine_busy && !engine_reduce) begin
      raw_u <= {1'b0, term_u} + {1'b0, prepare_u};
      raw_next <= {1'b0, term_next} + {1'b0, prepare_u};
      raw_sum <= {1'b0, term_sum} + {1'b0, term_next};
    end
  end

  always_ff @(posedge engine_clk) begin
    if (engine_init) begin
      lag <= 5'd1;
      term_u <= '0;
      term_sum <= '0;
      term_next <= prepare_c;
    end else if (engine_busy && engine_reduce) begin
      term_next <= reduce(raw_next);
      if (engine_primed) begin
        lag <= lag + 5'd1;
        term_u <= reduced_u;
        term_sum <= reduced_sum;
      end
    end
  end

  // CLOCK GATES
  // Every enable is the group's load condition from registers, held low by the idle hold and forced high in
  // reset. The phases step in the tone window; their changes reach the twiddle's two stages and the tone bus
  // stage one, two and three cycles later, which the delay line tracks.
  assign tone_window = lead_active | running;
  assign phase_enable = ~rst_n | (~idle_hold & tone_window);
  assign tone_enable = ~rst_n | (~idle_hold & (tone_window | tone_delay[1] | tone_delay[2]));
  // The step registers load from step_next and share the engine's gate: on gates of their own the two
  // groups sat on branches 86 ps apart at the fast corner, and the hold cells for that took the step paths'
  // setup.
  assign engine_enable = ~rst_n | (~idle_hold & (lead_active | engine_pending | engine_init | engine_busy));
  assign tone_bus_enable = ~idle_hold & tone_delay[3];
  assign busy = tone_window | engine_pending | engine_init | engine_busy | (|tone_delay);

  always_ff @(posedge clk) begin
    tone_delay <= {tone_delay[2:1], phase_enable};
  end

  prach_clock_gate u_tone_gate (
    .clk       (clk),
    .enable    (tone_enable),
    .scan_en   (scan_en),
    .gated_clk (tone_clk)
  );

  prach_clock_gate u_engine_gate (
    .clk       (clk),
    .enable    (engine_enable),
    .scan_en   (scan_en),
    .gated_clk (engine_clk)
  );

  // LANES
  generate
    for (genvar i = 0; i < LANES; i++) begin : g_lane
      always_ff @(posedge engine_clk) begin
        if (engine_capture && lag == lag_base + 5'(i + 1)) begin
          start_next[i] <= reduced_sum;
          step_next[i] <= reduced_u;
        end
      end

      // The bin loop closes in one cycle, so both sums and the wrap test come straight from registers
      always_ff @(posedge tone_clk) begin
        if (!rst_n) begin
          phase[i] <= '0;
        end else if (lead_end) begin
          phase[i] <= start_next[i];
        end else if (running) begin
          phase[i] <= (phase[i] >= wrap_limit[i]) ? phase[i] + step_wrapped[i] : phase[i] + step[i];
        end
      end

      always_ff @(posedge engine_clk) begin
        if (lead_end) begin
          step[i] <= step_next[i];
          step_wrapped[i] <= step_next[i] + 10'(1024 - BINS);
          wrap_limit[i] <= 10'(BINS) - step_next[i];
        end
      end

      prach_twiddle u_twiddle (
        .clk     (tone_clk),
        .phase   (phase[i]),
        .tone_re (tone_data[24*i +: 12]),
        .tone_im (tone_data[24*i + 12 +: 12])
      );
    end
  endgenerate

endmodule
