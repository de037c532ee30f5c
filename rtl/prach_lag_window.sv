// Bin window over the loaded stream that gives every lane X[k] and X[(k+l) mod 839].
module prach_lag_window
  import prach_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // PASS COMMAND
  input  logic                   start,           // pass taken; the parameters below follow a cycle later
  input  logic                   refill,          // the window does not hold this stream yet
  input  logic                   release_bank,    // last pass of the stream
  input  logic                   bank,
  input  logic [4:0]             index,           // pass p: lane i taps lag LANES*p + i + 1

  // BANK READS
  output logic                   read_enable,
  output logic                   read_bank,
  output logic [8:0]             read_word,
  input  logic [63:0]            read_data,
  output logic                   read_done,       // last read of a released bank
  output logic                   read_done_bank,

  // LANE INPUTS
  output logic [31:0]            near_bin,        // X[k]
  output logic [LANES-1:0][31:0] far_bin,         // X[k+l]
  output logic                   bin_first,
  output logic                   bin_last
);

  // The window holds X[k]..X[k+24]. Within a stream the reads run on cyclically, so every pass
  // ends with bins 0..24 in place again and the next pass of the stream may start 839 cycles after
  // it. A new stream is refilled two bins a cycle before its first pass, which therefore needs 852.
  localparam int SPAN = LAGS + 1;
  localparam logic [4:0] REFILL_BEGIN = 5'd14;    // cycles after start; 13 words up to RUN_BEGIN
  localparam logic [4:0] RUN_BEGIN = 5'd26;       // the run's first read follows a cycle later
  localparam logic [9:0] RUN_FIRST_BIN = 10'(SPAN);
  localparam logic [9:0] LAST_BIN = 10'(BINS - 1);

  // START COUNT
  logic       waiting;
  logic [4:0] start_count;                        // cycles since start
  logic       refill_step;
  logic       run_begin;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      start_count <= 5'd0;
    end else begin
      if (start) begin
        waiting <= 1'b1;
        start_count <= 5'd1;
      end else if (waiting) begin
        start_count <= start_count + 5'd1;
        if (run_begin) begin
          waiting <= 1'b0;
        end
      end
    end
  end

  assign refill_step = waiting && refill && start_count >= REFILL_BEGIN && start_count <= RUN_BEGIN;
  assign run_begin = waiting && start_count == RUN_BEGIN;

  // READ SIDE
  logic       running;
  logic [9:0] read_bin;                           // bin that enters the window two cycles later
  logic       pass_bank;
  logic       run_release;
  logic [3:0] refill_word;
  logic       run_last;

  assign refill_word = 4'(start_count - REFILL_BEGIN);
  assign run_last = running && read_bin == RUN_FIRST_BIN - 10'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      read_bin <= 10'd0;
      pass_bank <= 1'b0;
      run_release <= 1'b0;
      read_done <= 1'b0;
    end else begin
      read_done <= run_last && run_release;
      if (run_begin) begin
        running <= 1'b1;
        read_bin <= RUN_FIRST_BIN;
        pass_bank <= bank;
        run_release <= release_bank;
      end else if (running) begin
        read_bin <= read_bin == LAST_BIN ? 10'd0 : read_bin + 10'd1;
        if (run_last) begin
          running <= 1'b0;
        end
      end
    end
  end

  assign read_done_bank = pass_bank;

  // A refill reads while the previous pass may still hold pass_bank, so it takes the bank from
  // the command, which is stable from the cycle after start to the next start.
  always_comb begin
    read_enable = 1'b0;
    read_bank = pass_bank;
    read_word = 9'd0;
    if (refill_step) begin
      read_enable = 1'b1;
      read_bank = bank;
      read_word = 9'(refill_word);
    end else if (running) begin
      read_enable = !read_bin[0];
      read_word = read_bin[9:1];
    end
  end

  // SHIFT OPERATIONS, TWO CYCLES BEHIND THE READS
  logic [1:0] shift_one;
  logic [1:0] shift_two;
  logic [1:0] shift_high;
  logic [1:0] step_run;
  logic [1:0] step_first;
  logic [1:0] step_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift_one <= 2'b00;
      shift_two <= 2'b00;
      shift_high <= 2'b00;
      step_run <= 2'b00;
      step_first <= 2'b00;
      step_last <= 2'b00;
    end else begin
      shift_one[0] <= running || (refill_step && refill_word == 4'd12);
      shift_two[0] <= refill_step && refill_word != 4'd12;
      shift_high[0] <= running && read_bin[0];
      step_run[0] <= running;
      step_first[0] <= running && read_bin == RUN_FIRST_BIN;
      step_last[0] <= run_last;
      shift_one[1] <= shift_one[0];
      shift_two[1] <= shift_two[0];
      shift_high[1] <= shift_high[0];
      step_run[1] <= step_run[0];
      step_first[1] <= step_first[0];
      step_last[1] <= step_last[0];
    end
  end

  // WINDOW
  // The window's clock runs only while it shifts, which leaves one 2:1 mux before each register.
  logic        window_clk;
  logic [31:0] window [SPAN];

  prach_clock_gate u_window_gate (
    .clk       (clk),
    .enable    (shift_one[1] || shift_two[1]),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  always_ff @(posedge window_clk) begin
    for (int position = 0; position < SPAN - 2; position++) begin
      window[position] <= shift_two[1] ? window[position + 2] : window[position + 1];
    end
    window[SPAN - 2] <= shift_two[1] ? read_data[31:0] : window[SPAN - 1];
    window[SPAN - 1] <= shift_two[1] || shift_high[1] ? read_data[63:32] : read_data[31:0];
  end

  // LANE TAPS
  // The pass index is fixed for a pass and loaded just before its bin 0, after the previous pass
  // has used its last bin. A one-hot select keeps each lane's tap mux to one stage.
  logic [PASSES-1:0] tap;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap <= '0;
    end else if (run_begin) begin
      for (int pass = 0; pass < PASSES; pass++) begin
        tap[pass] <= index == 5'(pass);
      end
    end
  end

  logic [LANES-1:0][31:0] tapped;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      tapped[lane] = '0;
      for (int pass = 0; pass < PASSES; pass++) begin
        tapped[lane] = tapped[lane] | ({32{tap[pass]}} & window[LANES * pass + lane + 1]);
      end
    end
  end

  // LANE INPUT GATE
  // The taps change only in the cycle after a shift or a new pass index, and X[k] only while a step
  // runs and once after it.
  logic bin_update;
  logic bin_enable;
  logic bin_clk;

  always_ff @(posedge clk) begin
    bin_update <= !rst_n || run_begin || shift_one[1] || shift_two[1];
  end

  assign bin_enable = !rst_n || bin_update || step_run[1];

  prach_clock_gate u_bin_gate (
    .clk       (clk),
    .enable    (bin_enable),
    .scan_en   (scan_en),
    .gated_clk (bin_clk)
  );

  // Outside a pass X[k] is held at zero, so the lanes add zero products and their sums stay.
  always_ff @(posedge bin_clk) begin
    near_bin <= step_run[1] ? window[0] : '0;
    far_bin <= tapped;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bin_first <= 1'b0;
      bin_last <= 1'b0;
    end else begin
      bin_first <= step_first[1];
      bin_last <= step_last[1];
    end
  end

endmodule
