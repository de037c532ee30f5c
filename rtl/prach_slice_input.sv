// Spectrum port of one slice: alignment, stream loading into the banks, energy and marker checks.
module prach_slice_input
  import prach_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // PORT BEATS, REGISTERED AT THE BOUNDARY
  input  logic                       port_valid,      // fft_valid in the previous cycle, taken or not
  input  logic                       beat_valid,      // beat taken at the port in the previous cycle
  input  logic                       beat_first,
  input  logic [1:0]                 beat_occasion,
  input  logic [31:0]                beat_data,
  input  logic                       port_ready,      // fft_ready as the port shows it now
  output logic                       port_ready_next,

  // ALIGNMENT
  output logic                       align_hold,
  output logic [1:0]                 align_occasion,
  input  logic                       align_go,
  input  logic [1:0]                 align_target,

  // BANK WRITES
  output logic                       write_enable,
  output logic                       write_bank,
  output logic [8:0]                 write_word,
  output logic [63:0]                write_data,

  // STREAM ACCOUNTING
  input  logic                       stream_release,  // last pass taken on the oldest stream
  input  logic                       release_reads,   // that pass still reads its bank
  input  logic                       read_done,       // a released bank has had its last read
  input  logic                       read_done_bank,
  output logic                       stream_ready,
  output logic [1:0]                 stream_occasion,
  output logic [1:0]                 stream_index,
  output logic                       stream_bank,

  // ERRORS AND ENERGY
  output logic                       error_short,
  output logic                       error_long,
  output logic [SLICE_ENERGY_W-1:0]  occasion_energy
);

  localparam int BEAT_W = 35;                        // {first, occasion, data}
  localparam logic [9:0] LAST_BIN = 10'(BINS - 1);

  typedef enum logic [2:0] {
    SEEK_START,                                      // waiting for the first stream start after reset
    SEEK_NEW,                                        // dropping until a new occasion starts
    HOLD,                                            // holding that occasion start for the other ports
    SEEK_TARGET,                                     // dropping until the chosen occasion starts
    GO
  } align_state_t;

  // SKID BUFFER
  logic [BEAT_W-1:0] skid_entry [2];
  logic [1:0]        skid_count;
  logic [1:0]        skid_count_next;
  logic [BEAT_W-1:0] incoming;
  logic [BEAT_W-1:0] head;
  logic              head_valid;
  logic              head_first;
  logic [1:0]        head_occasion;
  logic [31:0]       head_data;
  logic              take;                           // head beat leaves the buffer
  logic              from_skid;

  assign incoming = {beat_first, beat_occasion, beat_data};
  assign from_skid = skid_count != 2'd0;
  assign head = from_skid ? skid_entry[0] : incoming;
  assign head_valid = from_skid || beat_valid;
  assign head_first = head[34];
  assign head_occasion = head[33:32];
  assign head_data = head[31:0];

  always_comb begin
    skid_count_next = skid_count;
    if (from_skid && take) begin
      skid_count_next = skid_count - 2'd1;
    end
    if (beat_valid && (from_skid || !take)) begin
      skid_count_next = skid_count_next + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
    end else begin
      skid_count <= skid_count_next;
    end
  end

  // INPUT GATES
  // The port stage in the top moves fft_data only together with fft_valid, so the registers that
  // follow the boundary data open on that valid, even when the beat is not taken, or on a held skid
  // entry. The stages behind open on its history.
  logic       input_enable;
  logic [2:0] input_history;
  logic       write_stage_enable;
  logic       square_enable;
  logic       skid_clk;
  logic       write_stage_clk;
  logic       square_clk;

  assign input_enable = !rst_n || port_valid || from_skid;

  always_ff @(posedge clk) begin
    input_history <= {input_history[1:0], input_enable};
  end

  assign write_stage_enable = input_enable || input_history[0];
  assign square_enable = !rst_n || input_history != 3'b000;

  prach_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (input_enable),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  prach_clock_gate u_write_stage_gate (
    .clk       (clk),
    .enable    (write_stage_enable),
    .scan_en   (scan_en),
    .gated_clk (write_stage_clk)
  );

  prach_clock_gate u_square_gate (
    .clk       (clk),
    .enable    (square_enable),
    .scan_en   (scan_en),
    .gated_clk (square_clk)
  );

  always_ff @(posedge skid_clk) begin
    case (skid_count)
      2'd0: begin
        if (beat_valid && !take) begin
          skid_entry[0] <= incoming;
        end
      end
      2'd1: begin
        if (take) begin
          skid_entry[0] <= incoming;
        end else begin
          skid_entry[1] <= incoming;
        end
      end
      default: begin
        if (take) begin
          skid_entry[0] <= skid_entry[1];
        end
      end
    endcase
  end

  // ALIGNMENT STATE
  align_state_t align_state;
  logic [1:0]   first_occasion;                      // number of the first stream seen after reset
  logic [1:0]   target_occasion;
  logic         aligned_fresh;                       // next loaded stream is stream 0

  // LOADER STATE
  logic         loading;                             // a stream is in progress in load_bank
  logic [9:0]   bin_count;                           // bins of that stream taken so far
  logic [1:0]   loading_occasion;
  logic         long_seen;
  logic         load_bank;
  logic         view_bank;
  logic [1:0]   bank_loaded;
  logic [1:0]   bank_reading;
  logic [1:0]   bank_occasion [2];
  logic [1:0]   bank_index [2];
  logic [1:0]   last_occasion;
  logic [1:0]   last_index;
  logic         bank_free;
  logic         run_beat;                            // head beat goes into the current stream
  logic         complete;
  logic [1:0]   complete_index;

  assign bank_free = !bank_loaded[load_bank] && !bank_reading[load_bank];

  always_comb begin
    take = 1'b0;
    case (align_state)
      SEEK_START: take = head_valid;
      SEEK_NEW: take = head_valid && !(head_first && head_occasion != first_occasion);
      HOLD: take = 1'b0;
      SEEK_TARGET: take = head_valid && !(head_first && head_occasion == target_occasion);
      default: take = head_valid && !(head_first && !loading && !bank_free);
    endcase
  end

  assign run_beat = take && align_state == GO && (head_first || loading);
  assign complete = run_beat && !head_first && bin_count == LAST_BIN;

  always_comb begin
    complete_index = last_index + 2'd1;
    if (aligned_fresh || loading_occasion != last_occasion || last_index == 2'd3) begin
      complete_index = 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_state <= SEEK_START;
      first_occasion <= 2'd0;
      target_occasion <= 2'd0;
      align_occasion <= 2'd0;
      aligned_fresh <= 1'b1;
    end else begin
      case (align_state)
        SEEK_START: begin
          if (head_valid && head_first) begin
            first_occasion <= head_occasion;
            align_state <= SEEK_NEW;
          end
        end
        SEEK_NEW: begin
          if (head_valid && head_first && head_occasion != first_occasion) begin
            align_occasion <= head_occasion;
            align_state <= HOLD;
          end
        end
        HOLD: begin
          if (align_go) begin
            target_occasion <= align_target;
            align_state <= align_target == align_occasion ? GO : SEEK_TARGET;
          end
        end
        SEEK_TARGET: begin
          if (head_valid && head_first && head_occasion == target_occasion) begin
            align_state <= GO;
          end
        end
        default: begin
          if (complete) begin
            aligned_fresh <= 1'b0;
          end
        end
      endcase
    end
  end

  assign align_hold = align_state == HOLD;

  // STREAM LOADING
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loading <= 1'b0;
      bin_count <= 10'd0;
      loading_occasion <= 2'd0;
      long_seen <= 1'b0;
      error_short <= 1'b0;
      error_long <= 1'b0;
    end else begin
      error_short <= 1'b0;
      error_long <= 1'b0;
      if (take && align_state == GO) begin
        if (head_first) begin
          error_short <= loading;
          loading <= 1'b1;
          bin_count <= 10'd1;
          loading_occasion <= head_occasion;
          long_seen <= 1'b0;
        end else if (loading) begin
          bin_count <= bin_count + 10'd1;
          if (complete) begin
            loading <= 1'b0;
          end
        end else begin
          error_long <= !long_seen;
          long_seen <= 1'b1;
        end
      end
    end
  end

  // BANK WRITES
  logic [31:0] even_bin;

  always_ff @(posedge skid_clk) begin
    if (run_beat && (head_first || !bin_count[0])) begin
      even_bin <= head_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= run_beat && !head_first && (bin_count[0] || complete);
    end
  end

  always_ff @(posedge write_stage_clk) begin
    write_bank <= load_bank;
    write_word <= bin_count[9:1];
    if (complete) begin
      write_data <= {32'd0, head_data};
    end else begin
      write_data <= {head_data, even_bin};
    end
  end

  // BANK ACCOUNTING
  // The view moves to the next stream as soon as the last pass is taken, so that the sequencer can
  // start that stream's first pass on time; the bank itself stays closed until its last read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_bank <= 1'b0;
      view_bank <= 1'b0;
      bank_loaded <= 2'b00;
      bank_reading <= 2'b00;
      last_occasion <= 2'd0;
      last_index <= 2'd0;
      for (int bank = 0; bank < 2; bank++) begin
        bank_occasion[bank] <= 2'd0;
        bank_index[bank] <= 2'd0;
      end
    end else begin
      if (complete) begin
        bank_loaded[load_bank] <= 1'b1;
        bank_occasion[load_bank] <= loading_occasion;
        bank_index[load_bank] <= complete_index;
        last_occasion <= loading_occasion;
        last_index <= complete_index;
        load_bank <= !load_bank;
      end
      if (stream_release) begin
        bank_loaded[view_bank] <= 1'b0;
        bank_reading[view_bank] <= release_reads;
        view_bank <= !view_bank;
      end
      if (read_done) begin
        bank_reading[read_done_bank] <= 1'b0;
      end
    end
  end

  assign stream_ready = bank_loaded[view_bank];
  assign stream_occasion = bank_occasion[view_bank];
  assign stream_index = bank_index[view_bank];
  assign stream_bank = view_bank;

  // PORT READY
  // Room is kept for the beat in flight and the one that a high ready admits next.
  logic hold_port;

  assign hold_port = align_state == HOLD || (align_state == GO && !loading && !bank_free);
  assign port_ready_next = !hold_port && (skid_count_next + {1'b0, port_ready}) <= 2'd1;

  // ENERGY
  logic                       energy_valid [3];
  logic                       energy_first [3];
  logic                       energy_last [3];
  logic [31:0]                energy_bin;
  logic [STREAM_ENERGY_W-1:0] stream_energy;
  logic                       stream_energy_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 3; stage++) begin
        energy_valid[stage] <= 1'b0;
        energy_first[stage] <= 1'b0;
        energy_last[stage] <= 1'b0;
      end
      stream_energy_done <= 1'b0;
    end else begin
      energy_valid[0] <= run_beat;
      energy_first[0] <= run_beat && head_first;
      energy_last[0] <= complete;
      for (int stage = 1; stage < 3; stage++) begin
        energy_valid[stage] <= energy_valid[stage - 1];
        energy_first[stage] <= energy_first[stage - 1];
        energy_last[stage] <= energy_last[stage - 1];
      end
      stream_energy_done <= energy_last[2];
    end
  end

  always_ff @(posedge write_stage_clk) begin
    energy_bin <= head_data;
  end

  // Squares from the bytes of each part, x = 256*h + l: x^2 = 2^16*h^2 + 2^9*h*l + l^2
  logic signed [7:0]  high_i;
  logic signed [7:0]  high_q;
  logic signed [8:0]  low_i;
  logic signed [8:0]  low_q;
  logic [15:0]        high_squares;                  // h_i^2 + h_q^2
  logic [16:0]        low_squares;                   // l_i^2 + l_q^2
  logic signed [15:0] cross_i;                       // h_i * l_i
  logic signed [15:0] cross_q;
  logic [31:0]        bin_energy;

  assign high_i = energy_bin[15:8];
  assign high_q = energy_bin[31:24];
  assign low_i = {1'b0, energy_bin[7:0]};
  assign low_q = {1'b0, energy_bin[23:16]};

  always_ff @(posedge square_clk) begin
    high_squares <= 16'(high_i * high_i) + 16'(high_q * high_q);
    low_squares <= 17'(energy_bin[7:0] * energy_bin[7:0]) + 17'(energy_bin[23:16] * energy_bin[23:16]);
    cross_i <= 16'(high_i * low_i);
    cross_q <= 16'(high_q * low_q);
  end

  always_ff @(posedge square_clk) begin
    bin_energy <= ({16'd0, high_squares} << 16) + ((32'(cross_i) + 32'(cross_q)) <<< 9) + {15'd0, low_squares};
  end

  // ENERGY GATES
  logic stream_enable;
  logic total_enable;
  logic stream_clk;
  logic total_clk;

  assign stream_enable = !rst_n || energy_valid[2];
  assign total_enable = !rst_n || stream_energy_done;

  prach_clock_gate u_stream_gate (
    .clk       (clk),
    .enable    (stream_enable),
    .scan_en   (scan_en),
    .gated_clk (stream_clk)
  );

  prach_clock_gate u_total_gate (
    .clk       (clk),
    .enable    (total_enable),
    .scan_en   (scan_en),
    .gated_clk (total_clk)
  );

  always_ff @(posedge stream_clk) begin
    if (energy_valid[2]) begin
      stream_energy <= (energy_first[2] ? '0 : stream_energy) + STREAM_ENERGY_W'(bin_energy);
    end
  end

  // Occasion energy, latched when stream 3 has loaded
  logic [SLICE_ENERGY_W-1:0] energy_total;
  logic [SLICE_ENERGY_W-1:0] energy_sum;

  assign energy_sum = (last_index == 2'd0 ? '0 : energy_total) + SLICE_ENERGY_W'(stream_energy);

  // The occasion energy leaves the slice on a gather, so it is reset; the sums behind it start
  // afresh with every stream 0 and need none.
  always_ff @(posedge total_clk) begin
    if (stream_energy_done) begin
      energy_total <= energy_sum;
    end
  end

  always_ff @(posedge total_clk) begin
    if (!rst_n) begin
      occasion_energy <= '0;
    end else if (stream_energy_done && last_index == 2'd3) begin
      occasion_energy <= energy_sum;
    end
  end

endmodule
