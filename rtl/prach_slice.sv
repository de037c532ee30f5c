// Slice partition: one spectrum port, its ping-pong banks, the lag lanes and the lag-sum store.
module prach_slice
  import prach_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // SPECTRUM PORT
  input  logic                      fft_valid,
  input  logic                      fft_first,
  input  logic [1:0]                fft_occasion,
  input  logic [31:0]               fft_data,
  output logic                      fft_ready,

  // ALIGNMENT
  output logic                      seq_align_hold,
  output logic [1:0]                seq_align_occasion,
  input  logic                      seq_align_go,
  input  logic [1:0]                seq_align_target,

  // STREAMS AND PASSES
  output logic                      seq_stream_ready,
  output logic [1:0]                seq_stream_occasion,
  output logic [1:0]                seq_stream_index,
  input  logic                      seq_pass_start,
  input  logic [2:0]                seq_pass_root,
  input  logic [4:0]                seq_pass_index,
  input  logic [1:0]                seq_pass_stream,
  input  logic                      seq_pass_last,
  input  logic                      seq_pass_skip,
  output logic                      seq_pass_done,
  output logic                      seq_error_short,
  output logic                      seq_error_long,

  // LANE TONES
  input  logic [LANES*24-1:0]       tone_data,

  // GATHER
  input  logic                      gather_req_valid,
  input  logic [7:0]                gather_req_addr,
  output logic                      gather_rsp_valid,
  output logic [63:0]               gather_rsp_data,

  // SCAN
  input  logic                      scan_en,
  input  logic                      test_mode,
  input  logic [SLICE_CHAINS-1:0]   scan_in,
  output logic [SLICE_CHAINS-1:0]   scan_out
);

  // Chains are stitched in the layout flow, which replaces this tie.
  assign scan_out = '0;

  // INPUT REGISTERS
  logic                 reset_n;
  logic                 fft_valid_q;
  logic                 fft_ready_q;             // fft_ready in the cycle of the registered beat
  logic                 fft_first_q;
  logic [1:0]           fft_occasion_q;
  logic [31:0]          fft_data_q;
  logic                 align_go_q;
  logic [1:0]           align_target_q;
  logic                 pass_start_q;
  logic [2:0]           pass_root_q;
  logic [4:0]           pass_index_q;
  logic [1:0]           pass_stream_q;
  logic                 pass_last_q;
  logic                 pass_skip_q;
  logic [LANES*24-1:0]  tone_q;
  logic                 gather_valid_q;
  logic [7:0]           gather_addr_q;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fft_valid_q <= 1'b0;
      fft_ready_q <= 1'b0;
      fft_first_q <= 1'b0;
      fft_occasion_q <= 2'd0;
      align_go_q <= 1'b0;
      align_target_q <= 2'd0;
      pass_start_q <= 1'b0;
      pass_root_q <= 3'd0;
      pass_index_q <= 5'd0;
      pass_stream_q <= 2'd0;
      pass_last_q <= 1'b0;
      pass_skip_q <= 1'b0;
      gather_valid_q <= 1'b0;
      gather_addr_q <= 8'd0;
    end else begin
      fft_valid_q <= fft_valid;
      fft_ready_q <= fft_ready;
      fft_first_q <= fft_first;
      fft_occasion_q <= fft_occasion;
      align_go_q <= seq_align_go;
      align_target_q <= seq_align_target;
      pass_start_q <= seq_pass_start;
      pass_root_q <= seq_pass_root;
      pass_index_q <= seq_pass_index;
      pass_stream_q <= seq_pass_stream;
      pass_last_q <= seq_pass_last;
      pass_skip_q <= seq_pass_skip;
      gather_valid_q <= gather_req_valid;
      gather_addr_q <= gather_req_addr;
    end
  end

  // The tone register feeds the derotators directly, so its timing is the lanes' reference.
  always_ff @(posedge clk) begin
    fft_data_q <= fft_data;
    tone_q <= tone_data;
  end

  // INPUT
  logic                       ready_next;
  logic                       align_hold;
  logic [1:0]                 align_occasion;
  logic                       write_enable;
  logic                       write_bank;
  logic [8:0]                 write_word;
  logic [63:0]                write_data;
  logic                       stream_release;
  logic                       release_reads;
  logic                       read_done;
  logic                       read_done_bank;
  logic                       stream_ready;
  logic [1:0]                 stream_occasion;
  logic [1:0]                 stream_index;
  logic                       stream_bank;
  logic                       error_short;
  logic                       error_long;
  logic [SLICE_ENERGY_W-1:0]  occasion_energy;

  prach_slice_input u_input (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .port_valid      (fft_valid_q),
    .beat_valid      (fft_valid_q && fft_ready_q),
    .beat_first      (fft_first_q),
    .beat_occasion   (fft_occasion_q),
    .beat_data       (fft_data_q),
    .port_ready      (fft_ready),
    .port_ready_next (ready_next),
    .align_hold      (align_hold),
    .align_occasion  (align_occasion),
    .align_go        (align_go_q),
    .align_target    (align_target_q),
    .write_enable    (write_enable),
    .write_bank      (write_bank),
    .write_word      (write_word),
    .write_data      (write_data),
    .stream_release  (stream_release),
    .release_reads   (release_reads),
    .read_done       (read_done),
    .read_done_bank  (read_done_bank),
    .stream_ready    (stream_ready),
    .stream_occasion (stream_occasion),
    .stream_index    (stream_index),
    .stream_bank     (stream_bank),
    .error_short     (error_short),
    .error_long      (error_long),
    .occasion_energy (occasion_energy)
  );

  // CONTROL
  logic                  window_start;
  logic                  window_refill;
  logic                  window_release;
  logic                  window_bank;
  logic [2:0]            root;
  logic [4:0]            index;
  logic                  stream_first;
  logic                  store_done;
  logic                  pass_done;

  prach_slice_control u_control (
    .clk            (clk),
    .rst_n          (reset_n),
    .pass_start     (pass_start_q),
    .pass_root      (pass_root_q),
    .pass_index     (pass_index_q),
    .pass_stream    (pass_stream_q),
    .pass_last      (pass_last_q),
    .pass_skip      (pass_skip_q),
    .stream_bank    (stream_bank),
    .stream_release (stream_release),
    .release_reads  (release_reads),
    .window_start   (window_start),
    .window_refill  (window_refill),
    .window_release (window_release),
    .window_bank    (window_bank),
    .root           (root),
    .index          (index),
    .stream_first   (stream_first),
    .store_done     (store_done),
    .pass_done      (pass_done)
  );

  // BANKS
  logic        read_enable;
  logic        read_bank;
  logic [8:0]  read_word;
  logic [63:0] read_data;

  prach_spectrum_bank u_bank (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .write_enable (write_enable),
    .write_bank   (write_bank),
    .write_word   (write_word),
    .write_data   (write_data),
    .read_enable  (read_enable),
    .read_bank    (read_bank),
    .read_word    (read_word),
    .read_data    (read_data)
  );

  // WINDOW
  logic [31:0]             near_bin;
  logic [LANES-1:0][31:0]  far_bin;
  logic                    bin_first;
  logic                    bin_last;

  prach_lag_window u_window (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .start          (window_start),
    .refill         (window_refill),
    .release_bank   (window_release),
    .bank           (window_bank),
    .index          (index),
    .read_enable    (read_enable),
    .read_bank      (read_bank),
    .read_word      (read_word),
    .read_data      (read_data),
    .read_done      (read_done),
    .read_done_bank (read_done_bank),
    .near_bin       (near_bin),
    .far_bin        (far_bin),
    .bin_first      (bin_first),
    .bin_last       (bin_last)
  );

  // LANES
  logic [LANES-1:0][LANE_SUM_W-1:0] sum_re;
  logic [LANES-1:0][LANE_SUM_W-1:0] sum_im;
  logic [LANES-1:0]                 sum_first;
  logic [LANES-1:0]                 sum_valid;
  logic [LANES-1:0]                 lane_active;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    prach_lag_lane u_lane (
      .clk       (clk),
      .rst_n     (reset_n),
      .scan_en   (scan_en),
      .near_bin  (near_bin),
      .far_bin   (far_bin[lane]),
      .bin_first (bin_first),
      .bin_last  (bin_last),
      .tone      (tone_q[24*lane +: 24]),
      .sum_re    (sum_re[lane]),
      .sum_im    (sum_im[lane]),
      .sum_first (sum_first[lane]),
      .sum_valid (sum_valid[lane]),
      .active    (lane_active[lane])
    );
  end

  // STORE
  logic        gather_response;
  logic [63:0] gather_data;

  prach_lag_store u_store (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .capture         (sum_first[0]),
    .root            (root),
    .index           (index),
    .stream_first    (stream_first),
    .update          (sum_valid[0]),
    .sum_re          (sum_re),
    .sum_im          (sum_im),
    .sums_active     (|lane_active),
    .done            (store_done),
    .request         (gather_valid_q),
    .request_address (gather_addr_q),
    .energy          (occasion_energy),
    .response        (gather_response),
    .response_data   (gather_data)
  );

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fft_ready <= 1'b0;
      seq_align_hold <= 1'b0;
      seq_align_occasion <= 2'd0;
      seq_stream_ready <= 1'b0;
      seq_stream_occasion <= 2'd0;
      seq_stream_index <= 2'd0;
      seq_pass_done <= 1'b0;
      seq_error_short <= 1'b0;
      seq_error_long <= 1'b0;
      gather_rsp_valid <= 1'b0;
      gather_rsp_data <= 64'd0;
    end else begin
      fft_ready <= ready_next;
      seq_align_hold <= align_hold;
      seq_align_occasion <= align_occasion;
      seq_stream_ready <= stream_ready;
      seq_stream_occasion <= stream_occasion;
      seq_stream_index <= stream_index;
      seq_pass_done <= pass_done;
      seq_error_short <= error_short;
      seq_error_long <= error_long;
      gather_rsp_valid <= gather_response;
      gather_rsp_data <= gather_data;
    end
  end

endmodule
