// Power store: three copies of two banks of metrics, written by the transform and read by the pairing.
module prach_power_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        reset_window,          // reset asserted or released less than eight cycles ago

  // transform side
  input  logic        root_start,
  input  logic        metric_valid,          // metrics of delays 2j and 2j+1, one pair a time in order
  input  logic [15:0] metric_even,
  input  logic [15:0] metric_odd,
  output logic        root_written,          // pulse: all 210 words and the peak of the root are final
  output logic [15:0] peak,
  input  logic        bank_toggle,           // the written root moves to the pairing

  // pairing side, on the bank not being written
  input  logic        read_enable,
  input  logic [7:0]  read_address0,
  input  logic [7:0]  read_address1,
  input  logic [7:0]  read_address2,
  output logic [63:0] read_data0,
  output logic [63:0] read_data1,
  output logic [63:0] read_data2
);

  logic        write_bank;
  logic [8:0]  pair;
  logic        last_pair;
  logic [31:0] held;
  logic        write_enable;
  logic [63:0] write_word;
  logic [7:0]  write_address;
  logic [15:0] pair_peak;
  logic        peak_update;
  logic [1:0]  finish;
  logic        metric_enable;
  logic        metric_clock;

  logic [7:0]  read_address [3];
  logic [63:0] bank_data [3][2];

  // WORD ASSEMBLY
  // Pair 2w fills the low half of word w, pair 2w+1 the high half, whose write takes both. Delay 839
  // of the last pair does not exist and is stored as 0.
  assign last_pair = (pair == 9'd419);
  assign write_enable = metric_valid & pair[0];
  assign write_address = pair[8:1];
  assign write_word = {(last_pair ? 16'h0000 : metric_odd), metric_even, held};

  // METRIC GATE
  // The held half, the pair peak and the root peak load only on a metric, one cycle after it, or at a
  // root's start
  assign metric_enable = metric_valid | peak_update | root_start | reset_window;

  prach_clock_gate u_metric_gate (
    .clk       (clk),
    .enable    (metric_enable),
    .scan_en   (scan_en),
    .gated_clk (metric_clock)
  );

  always_ff @(posedge metric_clock) begin
    if (metric_valid && !pair[0]) begin
      held <= {metric_odd, metric_even};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair <= '0;
      write_bank <= 1'b0;
    end else begin
      if (root_start) begin
        pair <= '0;
      end else if (metric_valid) begin
        pair <= pair + 9'd1;
      end
      if (bank_toggle) begin
        write_bank <= ~write_bank;
      end
    end
  end

  // ROOT PEAK
  always_ff @(posedge metric_clock) begin
    if (metric_valid) begin
      pair_peak <= (metric_odd > metric_even) ? metric_odd : metric_even;
    end
  end

  always_ff @(posedge metric_clock) begin
    if (root_start) begin
      peak <= '0;
    end else if (peak_update && pair_peak > peak) begin
      peak <= pair_peak;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peak_update <= 1'b0;
      finish <= '0;
    end else begin
      peak_update <= metric_valid;
      finish <= {finish[0], metric_valid & last_pair};
    end
  end

  assign root_written = finish[1];

  // MEMORIES
  assign read_address[0] = read_address0;
  assign read_address[1] = read_address1;
  assign read_address[2] = read_address2;

  for (genvar copy = 0; copy < 3; copy++) begin : g_copy
    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
      logic       writing;
      logic       enable;
      logic [7:0] address;

      assign writing = (write_bank == 1'(bank));
      assign enable = writing ? write_enable : read_enable;
      assign address = writing ? write_address : read_address[copy];

      prach_sram_256x64 u_sram (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (enable),
        .write      (writing),
        .address    (address),
        .write_data (write_word),
        .read_data  (bank_data[copy][bank])
      );
    end
  end

  assign read_data0 = write_bank ? bank_data[0][0] : bank_data[0][1];
  assign read_data1 = write_bank ? bank_data[1][0] : bank_data[1][1];
  assign read_data2 = write_bank ? bank_data[2][0] : bank_data[2][1];

endmodule
