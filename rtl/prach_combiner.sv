// Combiner partition: gathers the slices' lag sums, transforms them over delay, normalizes, pairs and reports.
module prach_combiner
  import prach_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // gather link
  output logic        gather0_req_valid,
  output logic [7:0]  gather0_req_addr,
  output logic        gather1_req_valid,
  output logic [7:0]  gather1_req_addr,
  output logic        gather2_req_valid,
  output logic [7:0]  gather2_req_addr,
  output logic        gather3_req_valid,
  output logic [7:0]  gather3_req_addr,
  input  logic        gather0_rsp_valid,
  input  logic [63:0] gather0_rsp_data,
  input  logic        gather1_rsp_valid,
  input  logic [63:0] gather1_rsp_data,
  input  logic        gather2_rsp_valid,
  input  logic [63:0] gather2_rsp_data,
  input  logic        gather3_rsp_valid,
  input  logic [63:0] gather3_rsp_data,

  // sequencer
  input  logic        seq_root_valid,
  output logic        seq_root_ready,
  output logic        seq_gather_done,
  input  logic [1:0]  cfg_occasion,
  input  logic [2:0]  cfg_root,
  input  logic [3:0]  cfg_roots,
  input  logic        cfg_last,
  input  logic        cfg_empty,
  input  logic [9:0]  cfg_u,
  input  logic [6:0]  cfg_zones,
  input  logic [5:0]  cfg_first,
  input  logic [9:0]  cfg_ncs,
  input  logic [15:0] cfg_threshold,
  input  logic [3:0]  cfg_fraction,
  input  logic        cfg_dump,

  // reports
  output logic        rpt_valid,
  output logic [63:0] rpt_data,
  input  logic        rpt_ready,

  // scan
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        test_mode,             // the combiner has no reset synchronizer to bypass
  input  logic [7:0]  scan_in,               // chains are stitched in the layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  logic               reset_n;
  logic [2:0]         settle_count;
  logic               reset_window;
  logic               transform_busy;
  logic               lag_moving;
  logic               report_ready;
  logic               root_valid;
  root_config_t       root_config;
  logic [3:0]         response_valid;
  logic [3:0][63:0]   response_data;
  logic [3:0]         request_valid;
  logic [3:0][7:0]    request_address;

  logic               feed_valid;
  logic               feed_first;
  logic               feed_last;
  logic [8:0]         feed_pair;
  logic signed [33:0] lag_re;
  logic signed [33:0] lag_im;
  logic signed [34:0] lag_sum;
  logic               root_start;
  logic [44:0]        root_energy;
  logic               root_written;
  logic               pair_idle;
  logic               handoff;
  root_config_t       handoff_config;

  logic               sum_valid [2];
  logic signed [39:0] sum_re [2];
  logic signed [39:0] sum_im [2];
  logic               metric_valid [2];
  logic [15:0]        metric [2];

  logic [15:0]        peak;
  logic               read_enable;
  logic [7:0]         read_address0;
  logic [7:0]         read_address1;
  logic [7:0]         read_address2;
  logic [63:0]        read_data0;
  logic [63:0]        read_data1;
  logic [63:0]        read_data2;

  logic [3:0]         queue_free;
  logic               report_push;
  logic [63:0]        report_data;

  // PORT STAGE
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    report_ready <= rpt_ready;
    root_valid <= seq_root_valid;
    root_config <= '{
      occasion:  cfg_occasion,
      root:      cfg_root,
      roots:     cfg_roots,
      last:      cfg_last,
      empty:     cfg_empty,
      u:         cfg_u,
      zones:     cfg_zones,
      first:     cfg_first,
      ncs:       cfg_ncs,
      threshold: cfg_threshold,
      fraction:  cfg_fraction,
      dump:      cfg_dump
    };
  end

  // RESET WINDOW
  // Register gates stay open through reset and seven cycles after it, so that every synchronous reset
  // acts and the pipelines drain whatever was in flight when reset came
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      settle_count <= 3'd7;
    end else if (settle_count != 3'd0) begin
      settle_count <= settle_count - 3'd1;
    end
  end

  assign reset_window = ~reset_n | (settle_count != 3'd0);

  // A slice's response is a one-cycle pulse, so its data is caught on its valid and held there
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      response_valid <= '0;
    end else begin
      response_valid <= {gather3_rsp_valid, gather2_rsp_valid, gather1_rsp_valid, gather0_rsp_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (gather0_rsp_valid) begin
      response_data[0] <= gather0_rsp_data;
    end
    if (gather1_rsp_valid) begin
      response_data[1] <= gather1_rsp_data;
    end
    if (gather2_rsp_valid) begin
      response_data[2] <= gather2_rsp_data;
    end
    if (gather3_rsp_valid) begin
      response_data[3] <= gather3_rsp_data;
    end
  end

  assign gather0_req_valid = request_valid[0];
  assign gather1_req_valid = request_valid[1];
  assign gather2_req_valid = request_valid[2];
  assign gather3_req_valid = request_valid[3];
  assign gather0_req_addr = request_address[0];
  assign gather1_req_addr = request_address[1];
  assign gather2_req_addr = request_address[2];
  assign gather3_req_addr = request_address[3];

  assign scan_out = '0;

  // GATHER
  prach_gather u_gather (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .reset_window    (reset_window),
    .root_valid      (root_valid),
    .root_config     (root_config),
    .root_ready      (seq_root_ready),
    .gather_done     (seq_gather_done),
    .request_valid   (request_valid),
    .request_address (request_address),
    .response_valid  (response_valid),
    .response_data   (response_data),
    .feed_valid      (feed_valid),
    .feed_first      (feed_first),
    .feed_last       (feed_last),
    .feed_pair       (feed_pair),
    .lag_re          (lag_re),
    .lag_im          (lag_im),
    .lag_sum         (lag_sum),
    .root_start      (root_start),
    .root_energy     (root_energy),
    .root_written    (root_written),
    .transform_busy  (transform_busy),
    .lag_moving      (lag_moving),
    .pair_idle       (pair_idle),
    .handoff         (handoff),
    .handoff_config  (handoff_config)
  );

  // ROTATORS AND NORMALIZERS
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    prach_rotator_lane #(
      .LANE (1'(lane))
    ) u_rotator (
      .clk          (clk),
      .rst_n        (reset_n),
      .scan_en      (scan_en),
      .reset_window (reset_window),
      .lag_moving   (lag_moving),
      .feed_valid   (feed_valid),
      .feed_first   (feed_first),
      .feed_last    (feed_last),
      .feed_pair    (feed_pair),
      .lag_re       (lag_re),
      .lag_im       (lag_im),
      .lag_sum      (lag_sum),
      .sum_valid    (sum_valid[lane]),
      .sum_re       (sum_re[lane]),
      .sum_im       (sum_im[lane])
    );

    prach_normalizer u_normalizer (
      .clk            (clk),
      .rst_n          (reset_n),
      .scan_en        (scan_en),
      .reset_window   (reset_window),
      .transform_busy (transform_busy),
      .root_start     (root_start),
      .energy         (root_energy),
      .sum_valid      (sum_valid[lane]),
      .sum_re         (sum_re[lane]),
      .sum_im         (sum_im[lane]),
      .metric_valid   (metric_valid[lane]),
      .metric         (metric[lane])
    );
  end

  // POWER STORE
  prach_power_store u_power_store (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .reset_window  (reset_window),
    .root_start    (root_start),
    .metric_valid  (metric_valid[0] & metric_valid[1]),
    .metric_even   (metric[0]),
    .metric_odd    (metric[1]),
    .root_written  (root_written),
    .peak          (peak),
    .bank_toggle   (handoff & ~handoff_config.empty),
    .read_enable   (read_enable),
    .read_address0 (read_address0),
    .read_address1 (read_address1),
    .read_address2 (read_address2),
    .read_data0    (read_data0),
    .read_data1    (read_data1),
    .read_data2    (read_data2)
  );

  // PAIRING AND REPORTS
  prach_peak_pair u_peak_pair (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .reset_window   (reset_window),
    .handoff        (handoff),
    .handoff_config (handoff_config),
    .handoff_energy (root_energy),
    .handoff_peak   (peak),
    .idle           (pair_idle),
    .read_enable    (read_enable),
    .read_address0  (read_address0),
    .read_address1  (read_address1),
    .read_address2  (read_address2),
    .read_data0     (read_data0),
    .read_data1     (read_data1),
    .read_data2     (read_data2),
    .queue_free     (queue_free),
    .report_push    (report_push),
    .report_data    (report_data)
  );

  prach_report_queue u_report_queue (
    .clk       (clk),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .push      (report_push),
    .push_data (report_data),
    .free      (queue_free),
    .rpt_valid (rpt_valid),
    .rpt_data  (rpt_data),
    .rpt_ready (report_ready)
  );

endmodule
