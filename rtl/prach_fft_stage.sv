// Spectrum port stage: registered skid toward the slice, paused at each stream end until the slice can take more.
module prach_fft_stage
  import prach_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_async_n,           // the block's reset pin, for fftN_ready
  input  logic        test_mode,
  input  logic        open,                  // port gate

  // FROM THE PORT
  input  logic        in_valid,
  output logic        in_ready,
  input  logic        in_first,
  input  logic [1:0]  in_occasion,
  input  logic [31:0] in_data,

  // TO THE SLICE
  output logic        out_valid,
  input  logic        out_ready,
  output logic        out_first,
  output logic [1:0]  out_occasion,
  output logic [31:0] out_data
);

  // The slice's ready shows whether a bank is free three cycles after it has taken a stream's last beat
  localparam logic [1:0] SETTLE_CYCLES = 2'd3;
  localparam logic [9:0] LAST_BIN = 10'(BINS - 1);

  logic       push;
  logic       stage_empty;
  logic       stream_end;
  logic       pause;
  logic       pause_next;
  logic       settled;
  logic [1:0] settle_count;
  logic [9:0] beat_count;                    // beats of the current stream taken at the port

  // STREAM END
  // After a stream's last bin the port takes nothing until the slice has that bin and shows ready again, so
  // no beat of a stream waits in the channel while the slice holds two streams.
  assign push = in_valid & in_ready;
  assign stream_end = push & ~in_first & (beat_count == LAST_BIN);
  assign settled = (settle_count == SETTLE_CYCLES);
  assign pause_next = pause ? ~(stage_empty & settled & out_ready) : stream_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
      pause <= 1'b0;
      settle_count <= '0;
    end else begin
      if (push) begin
        beat_count <= in_first ? 10'd1 : (beat_count == '1) ? beat_count : beat_count + 10'd1;
      end
      pause <= pause_next;
      if (!pause || !stage_empty) begin
        settle_count <= '0;
      end else if (!settled) begin
        settle_count <= settle_count + 2'd1;
      end
    end
  end

  // SKID
  prach_skid_stage #(
    .WIDTH (35)
  ) u_skid (
    .clk         (clk),
    .rst_n       (rst_n),
    .rst_async_n (rst_async_n),
    .test_mode   (test_mode),
    .open        (open),
    .pause       (pause_next),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_data     ({in_first, in_occasion, in_data}),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    ({out_first, out_occasion, out_data}),
    .empty       (stage_empty)
  );

endmodule
