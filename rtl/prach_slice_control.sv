// Pass command decode of one slice: window refill, bank release and pass completion.
module prach_slice_control
  import prach_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // PASS COMMAND, REGISTERED AT THE BOUNDARY
  input  logic                  pass_start,
  input  logic [2:0]            pass_root,
  input  logic [4:0]            pass_index,
  input  logic [1:0]            pass_stream,
  input  logic                  pass_last,
  input  logic                  pass_skip,

  // STREAM ACCOUNTING
  input  logic                  stream_bank,     // bank of the oldest loaded stream
  output logic                  stream_release,
  output logic                  release_reads,

  // WINDOW
  output logic                  window_start,
  output logic                  window_refill,
  output logic                  window_release,
  output logic                  window_bank,
  output logic [2:0]            root,
  output logic [4:0]            index,

  // STORE
  output logic                  stream_first,
  input  logic                  store_done,
  output logic                  pass_done
);

  // RELEASE
  // A last pass hands its stream over at once; the bank closes again after the pass's reads.
  logic run_pass;

  assign run_pass = pass_start && !pass_skip;
  assign stream_release = pass_start && pass_last;
  assign release_reads = !pass_skip;
  assign window_start = run_pass;

  // PASS PARAMETERS
  // They stay until the next pass command, which the window and the store copy in time.
  logic window_loaded;                           // the window holds the head of the current stream

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_loaded <= 1'b0;
      window_refill <= 1'b0;
      window_release <= 1'b0;
      window_bank <= 1'b0;
      root <= 3'd0;
      index <= 5'd0;
      stream_first <= 1'b0;
    end else if (pass_start) begin
      if (run_pass) begin
        window_refill <= !window_loaded;
        window_release <= pass_last;
        window_bank <= stream_bank;
        root <= pass_root;
        index <= pass_index;
        stream_first <= pass_stream == 2'd0;
      end
      if (pass_last) begin
        window_loaded <= 1'b0;
      end else if (run_pass) begin
        window_loaded <= 1'b1;
      end
    end
  end

  // PASS COMPLETION
  // A skipped pass reports at once unless a store update reports in the same cycle.
  logic [1:0] skips_waiting;
  logic       skip_report;

  assign skip_report = skips_waiting != 2'd0 && !store_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skips_waiting <= 2'd0;
    end else begin
      skips_waiting <= skips_waiting + 2'(pass_start && pass_skip) - 2'(skip_report);
    end
  end

  assign pass_done = store_done || skip_report;

endmodule
