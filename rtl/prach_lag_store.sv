// Lag-sum store: the lane sums of a pass written or added per root and lag, and gather reads.
module prach_lag_store
  import prach_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  // PASS RESULTS
  input  logic                                   capture,       // a pass starts its sums; take its entry
  input  logic [2:0]                             root,
  input  logic [4:0]                             index,         // pass p: lane i has lag LANES*p + i + 1
  input  logic                                   stream_first,  // stream 0 writes, later streams add
  input  logic                                   update,        // the lane sums are complete
  input  logic [LANES-1:0][LANE_SUM_W-1:0]       sum_re,
  input  logic [LANES-1:0][LANE_SUM_W-1:0]       sum_im,
  input  logic                                   sums_active,   // the lane sums may change in this cycle
  output logic                                   done,

  // GATHER
  input  logic                                   request,
  input  logic [7:0]                             request_address,
  input  logic [SLICE_ENERGY_W-1:0]              energy,
  output logic                                   response,
  output logic [63:0]                            response_data
);

  // Entry e lives in SRAM e[0] at word e[7:1], so the entries of one pass alternate between the two
  // SRAMs. The update reads lane i in cycle i and writes it back in cycle i+3. The lane sums hold
  // until the next pass's first bin, at least eight cycles after update, which covers this.
  localparam int STEPS = LANES + 3;

  // PASS ENTRY
  logic [2:0] pass_root;
  logic [4:0] pass_index;
  logic       pass_first;
  logic [7:0] pass_base;                           // root*24 + l - 1 of lane 0

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_root <= 3'd0;
      pass_index <= 5'd0;
      pass_first <= 1'b0;
    end else if (capture) begin
      pass_root <= root;
      pass_index <= index;
      pass_first <= stream_first;
    end
  end

  assign pass_base = 8'({pass_root, 4'd0}) + 8'({pass_root, 3'd0}) + 8'(LANES * pass_index);

  // UPDATE SEQUENCE
  logic [2:0] step;
  logic       updating;
  logic       lane_read;
  logic [1:0] read_lane;
  logic [7:0] read_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      updating <= 1'b0;
      step <= 3'd0;
    end else begin
      if (update) begin
        updating <= 1'b1;
        step <= 3'd1;
      end else if (updating) begin
        step <= step + 3'd1;
        if (step == 3'(STEPS - 1)) begin
          updating <= 1'b0;
        end
      end
    end
  end

  assign read_lane = update ? 2'd0 : 2'(step);
  assign lane_read = update || (updating && step < 3'(LANES));
  assign read_entry = pass_base + 8'(read_lane);

  // GATHER REQUEST
  // One request is outstanding at a time. It waits while an update runs, so an update that meets a
  // waiting read goes first.
  logic       request_waiting;
  logic [7:0] request_entry;
  logic       gather_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_waiting <= 1'b0;
      request_entry <= 8'd0;
    end else begin
      if (request) begin
        request_waiting <= 1'b1;
        request_entry <= request_address;
      end else if (gather_read) begin
        request_waiting <= 1'b0;
      end
    end
  end

  assign gather_read = request_waiting && !update && !updating;

  // SRAM ACCESS
  logic        write_valid;
  logic        write_sram;
  logic [6:0]  write_address;
  logic [63:0] write_value;
  logic [1:0]  sram_enable;
  logic [1:0]  sram_write;
  logic [6:0]  read_address;
  logic        read_sram;
  logic        read_valid;
  logic [63:0] sram_data [2];

  assign read_valid = (lane_read && !pass_first) || (gather_read && request_entry != ENERGY_ADDRESS);
  assign read_sram = lane_read ? read_entry[0] : request_entry[0];
  assign read_address = lane_read ? read_entry[7:1] : request_entry[7:1];

  always_comb begin
    for (int number = 0; number < 2; number++) begin
      sram_write[number] = write_valid && write_sram == 1'(number);
      sram_enable[number] = sram_write[number] || (read_valid && read_sram == 1'(number));
    end
  end

  for (genvar number = 0; number < 2; number++) begin : g_sram
    prach_sram_128x64 u_sram (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (sram_enable[number]),
      .write      (sram_write[number]),
      .address    (sram_write[number] ? write_address : read_address),
      .write_data (write_value),
      .read_data  (sram_data[number])
    );
  end

  // READ PIPELINE
  logic        lane_pending [2];
  logic        gather_pending [2];
  logic        energy_pending [2];
  logic [1:0]  lane_index [2];
  logic [7:0]  lane_entry [2];
  logic        data_sram;
  logic [63:0] stored;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 2; stage++) begin
        lane_pending[stage] <= 1'b0;
        gather_pending[stage] <= 1'b0;
        energy_pending[stage] <= 1'b0;
      end
      data_sram <= 1'b0;
    end else begin
      lane_pending[0] <= lane_read;
      gather_pending[0] <= gather_read;
      energy_pending[0] <= gather_read && request_entry == ENERGY_ADDRESS;
      lane_pending[1] <= lane_pending[0];
      gather_pending[1] <= gather_pending[0];
      energy_pending[1] <= energy_pending[0];
      data_sram <= read_sram;
    end
  end

  // ENTRY GATE
  // The read entry moves only with a new pass entry, an update or a reset, and the entry registers
  // follow it two stages deep.
  logic       entry_cause;
  logic [1:0] entry_history;
  logic       entry_enable;
  logic       entry_clk;

  assign entry_cause = !rst_n || capture || update || updating;

  always_ff @(posedge clk) begin
    entry_history <= {entry_history[0], entry_cause};
  end

  assign entry_enable = entry_cause || entry_history != 2'b00;

  prach_clock_gate u_entry_gate (
    .clk       (clk),
    .enable    (entry_enable),
    .scan_en   (scan_en),
    .gated_clk (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 2; stage++) begin
        lane_index[stage] <= 2'd0;
        lane_entry[stage] <= 8'd0;
      end
    end else begin
      lane_index[0] <= read_lane;
      lane_entry[0] <= read_entry;
      lane_index[1] <= lane_index[0];
      lane_entry[1] <= lane_entry[0];
    end
  end

  // READ DATA GATE
  logic stored_enable;
  logic stored_clk;

  assign stored_enable = !rst_n || lane_pending[0] || gather_pending[0];

  prach_clock_gate u_stored_gate (
    .clk       (clk),
    .enable    (stored_enable),
    .scan_en   (scan_en),
    .gated_clk (stored_clk)
  );

  always_ff @(posedge stored_clk) begin
    if (lane_pending[0] || gather_pending[0]) begin
      stored <= sram_data[data_sram];
    end
  end

  // ADD
  // w = (sum + 2^7) >> 8 is the sum's upper 30 bits plus its bit 7.
  logic [LANE_SUM_W-1:0] lane_re;
  logic [LANE_SUM_W-1:0] lane_im;
  logic [STORE_W-1:0]    base_re;
  logic [STORE_W-1:0]    base_im;
  logic [STORE_W-1:0]    lane_value_re;
  logic [STORE_W-1:0]    lane_value_im;

  always_comb begin
    lane_re = '0;
    lane_im = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_index[1] == 2'(lane)) begin
        lane_re = sum_re[lane];
        lane_im = sum_im[lane];
      end
    end
  end

  assign base_re = pass_first ? '0 : stored[31:0];
  assign base_im = pass_first ? '0 : stored[63:32];
  assign lane_value_re = {{(STORE_W - STORE_IN_W){lane_re[LANE_SUM_W-1]}}, lane_re[LANE_SUM_W-1:8]};
  assign lane_value_im = {{(STORE_W - STORE_IN_W){lane_im[LANE_SUM_W-1]}}, lane_im[LANE_SUM_W-1:8]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_sram <= 1'b0;
      write_address <= 7'd0;
    end else begin
      write_valid <= lane_pending[1];
      write_sram <= lane_entry[1][0];
      write_address <= lane_entry[1][7:1];
    end
  end

  // VALUE GATE
  // The value follows the lane sums, the stored word and the entry registers a cycle later, so the
  // gate opens in the cycle after any of them may have moved.
  logic value_moved;
  logic value_enable;
  logic value_clk;

  always_ff @(posedge clk) begin
    value_moved <= sums_active || stored_enable || entry_enable;
  end

  assign value_enable = !rst_n || value_moved;

  prach_clock_gate u_value_gate (
    .clk       (clk),
    .enable    (value_enable),
    .scan_en   (scan_en),
    .gated_clk (value_clk)
  );

  always_ff @(posedge value_clk) begin
    write_value[31:0] <= base_re + lane_value_re + STORE_W'(lane_re[7]);
    write_value[63:32] <= base_im + lane_value_im + STORE_W'(lane_im[7]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= write_valid && !lane_pending[1];
    end
  end

  // GATHER RESPONSE
  assign response = gather_pending[1];
  assign response_data = energy_pending[1] ? {{(64 - SLICE_ENERGY_W){1'b0}}, energy} : stored;

endmodule
