// Sarcolite-PRACH top level: four slices, the combiner, the channel stages and the control units.
module prach_top
  import prach_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  // SPECTRUM PORT 0
  input  logic        fft0_valid,
  output logic        fft0_ready,
  input  logic        fft0_first,
  input  logic [1:0]  fft0_occasion,
  input  logic [31:0] fft0_data,

  // SPECTRUM PORT 1
  input  logic        fft1_valid,
  output logic        fft1_ready,
  input  logic        fft1_first,
  input  logic [1:0]  fft1_occasion,
  input  logic [31:0] fft1_data,

  // SPECTRUM PORT 2
  input  logic        fft2_valid,
  output logic        fft2_ready,
  input  logic        fft2_first,
  input  logic [1:0]  fft2_occasion,
  input  logic [31:0] fft2_data,

  // SPECTRUM PORT 3
  input  logic        fft3_valid,
  output logic        fft3_ready,
  input  logic        fft3_first,
  input  logic [1:0]  fft3_occasion,
  input  logic [31:0] fft3_data,

  // REPORTS
  output logic        rpt_valid,
  input  logic        rpt_ready,
  output logic [63:0] rpt_data,

  // AHB-LITE
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // TEST
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [43:0] scan_in,
  output logic [43:0] scan_out
);

  localparam int TONE_BUS_W = LANES * 24;
  localparam int COMMAND_W = 16 + TONE_BUS_W;

  // RESET AND GATE
  logic                  core_rst_n;
  logic [3:0]            slice_rst_n;
  logic                  combiner_rst_n;
  logic                  ports_settled;
  logic                  port_open;
  logic                  config_taken;

  // CONFIGURATION
  logic [14:0]           staging_occasion;
  logic [19:0]           staging_detect;
  logic [159:0]          staging_root_a;
  logic [103:0]          staging_root_b;
  logic [14:0]           shadow_occasion;
  logic [19:0]           shadow_detect;
  logic [159:0]          shadow_root_a;
  logic [103:0]          shadow_root_b;
  logic                  commit_claim;
  logic                  commit_go;
  logic                  config_busy;
  logic                  config_held;
  logic                  core_reset;
  logic [20:0]           core_status;
  logic [20:0]           core_status_hclk;

  // SEQUENCER AND TONES
  logic                  align_go;
  logic [1:0]            align_target;
  logic                  issue;
  logic [2:0]            issue_root;
  logic [4:0]            issue_index;
  logic [1:0]            issue_stream;
  logic                  issue_last;
  logic                  issue_skip;
  logic [3:0]            issue_hold;
  logic                  prepare;
  logic [9:0]            prepare_u;
  logic [9:0]            prepare_c;
  logic [4:0]            prepare_index;
  logic                  prepared;
  logic                  pass_start;
  logic [2:0]            pass_root;
  logic [4:0]            pass_index;
  logic [1:0]            pass_stream;
  logic                  pass_last;
  logic                  pass_skip;
  logic [TONE_BUS_W-1:0] tone_data;
  logic [COMMAND_W-1:0]  command [4];

  // SLICE SIDE OF THE CHANNEL STAGES
  logic [COMMAND_W-1:0]  slice_command [4];
  logic [10:0]           slice_status [4];
  logic [10:0]           status_q [4];
  logic                  slice_fft_valid [4];
  logic                  slice_fft_ready [4];
  logic                  slice_fft_first [4];
  logic [1:0]            slice_fft_occasion [4];
  logic [31:0]           slice_fft_data [4];
  logic                  slice_request_valid [4];
  logic [7:0]            slice_request_addr [4];
  logic                  slice_response_valid [4];
  logic [63:0]           slice_response_data [4];

  // SEQUENCER VIEW OF THE SLICES
  logic [3:0]            align_hold;
  logic [7:0]            align_occasion;
  logic [3:0]            stream_ready;
  logic [7:0]            stream_occasion;
  logic [7:0]            stream_index;
  logic [3:0]            pass_done;
  logic [3:0]            error_short;
  logic [3:0]            error_long;

  // COMBINER SIDE
  logic                  combiner_request_valid [4];
  logic [7:0]            combiner_request_addr [4];
  logic                  combiner_response_valid [4];
  logic [63:0]           combiner_response_data [4];
  logic                  root_valid;
  logic                  root_ready;
  logic                  gather_done;
  logic [1:0]            cfg_occasion;
  logic [2:0]            cfg_root;
  logic [3:0]            cfg_roots;
  logic                  cfg_last;
  logic                  cfg_empty;
  logic [9:0]            cfg_u;
  logic [6:0]            cfg_zones;
  logic [5:0]            cfg_first;
  logic [9:0]            cfg_ncs;
  logic [15:0]           cfg_threshold;
  logic [3:0]            cfg_fraction;
  logic                  cfg_dump;
  logic                  combiner_rpt_valid;
  logic                  combiner_rpt_ready;
  logic [63:0]           combiner_rpt_data;
  logic                  end_report;

  logic                  report_stage_empty;
  logic                  unused_bits;

  // CHANNEL GATES AND IDLE HOLD
  logic                  idle_hold;
  logic                  tone_busy;
  logic                  tone_bus_enable;
  logic [3:0]            port_busy;
  logic                  gather_busy;
  logic                  report_busy;
  logic                  channel_reset;
  logic                  command_enable;
  logic                  request_enable [4];
  logic                  response_enable [4];

  // CORE RESET
  prach_reset_sync u_reset_sync (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .port_rst_sync_n (),
    .rst_sync_n      (core_rst_n)
  );

  prach_port_gate u_port_gate (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .config_taken   (config_taken),
    .slice_rst_n    (slice_rst_n),
    .combiner_rst_n (combiner_rst_n),
    .settled        (ports_settled),
    .port_open      (port_open)
  );

  // REGISTERS AND CROSSING
  prach_ahb_regs u_ahb_regs (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .scan_en       (scan_en),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .occasion_cfg  (staging_occasion),
    .detect_cfg    (staging_detect),
    .root_a_cfg    (staging_root_a),
    .root_b_cfg    (staging_root_b),
    .commit_claim  (commit_claim),
    .commit_go     (commit_go),
    .busy          (config_busy),
    .held          (config_held),
    .core_reset    (core_reset),
    .core_status   (core_status_hclk)
  );

  prach_config_cdc u_config_cdc (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .scan_en          (scan_en),
    .staging_occasion (staging_occasion),
    .staging_detect   (staging_detect),
    .staging_root_a   (staging_root_a),
    .staging_root_b   (staging_root_b),
    .commit_claim     (commit_claim),
    .commit_go        (commit_go),
    .busy             (config_busy),
    .held             (config_held),
    .core_reset       (core_reset),
    .core_status_hclk (core_status_hclk),
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .rst_async_n      (rst_n),
    .test_mode        (test_mode),
    .core_status      (core_status),
    .shadow_occasion  (shadow_occasion),
    .shadow_detect    (shadow_detect),
    .shadow_root_a    (shadow_root_a),
    .shadow_root_b    (shadow_root_b),
    .config_taken     (config_taken)
  );

  // SEQUENCER
  // The slices leave reset two edges after the sequencer, so their status stages can still hold a word
  // from before a short rst_n pulse when the sequencer starts. Its event bits count only once the settle
  // count has ended. The other fields are read only after an alignment, which needs the hold bits.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      align_hold[s] = ports_settled & status_q[s][10];
      align_occasion[2*s +: 2] = status_q[s][9:8];
      stream_ready[s] = status_q[s][7];
      stream_occasion[2*s +: 2] = status_q[s][6:5];
      stream_index[2*s +: 2] = status_q[s][4:3];
      pass_done[s] = ports_settled & status_q[s][2];
      error_short[s] = ports_settled & status_q[s][1];
      error_long[s] = ports_settled & status_q[s][0];
    end
  end

  assign end_report = rpt_valid & rpt_ready & (rpt_data[63:62] == 2'd2);

  prach_occasion_sequencer u_sequencer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .align_hold      (align_hold),
    .align_occasion  (align_occasion),
    .stream_ready    (stream_ready),
    .stream_occasion (stream_occasion),
    .stream_index    (stream_index),
    .pass_done       (pass_done),
    .error_short     (error_short),
    .error_long      (error_long),
    .align_go        (align_go),
    .align_target    (align_target),
    .issue           (issue),
    .issue_root      (issue_root),
    .issue_index     (issue_index),
    .issue_stream    (issue_stream),
    .issue_last      (issue_last),
    .issue_skip      (issue_skip),
    .issue_hold      (issue_hold),
    .prepare         (prepare),
    .prepare_u       (prepare_u),
    .prepare_c       (prepare_c),
    .prepare_index   (prepare_index),
    .prepared        (prepared),
    .config_taken    (config_taken),
    .shadow_occasion (shadow_occasion),
    .shadow_detect   (shadow_detect),
    .shadow_root_a   (shadow_root_a),
    .shadow_root_b   (shadow_root_b),
    .root_valid      (root_valid),
    .root_ready      (root_ready),
    .gather_done     (gather_done),
    .cfg_occasion    (cfg_occasion),
    .cfg_root        (cfg_root),
    .cfg_roots       (cfg_roots),
    .cfg_last        (cfg_last),
    .cfg_empty       (cfg_empty),
    .cfg_u           (cfg_u),
    .cfg_zones       (cfg_zones),
    .cfg_first       (cfg_first),
    .cfg_ncs         (cfg_ncs),
    .cfg_threshold   (cfg_threshold),
    .cfg_fraction    (cfg_fraction),
    .cfg_dump        (cfg_dump),
    .end_report      (end_report),
    .core_status     (core_status),
    .tone_busy       (tone_busy),
    .port_busy       (port_busy),
    .gather_busy     (gather_busy),
    .report_busy     (report_busy),
    .idle_hold       (idle_hold)
  );

  prach_tone_generator u_tone_generator (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .idle_hold       (idle_hold),
    .issue           (issue),
    .issue_root      (issue_root),
    .issue_index     (issue_index),
    .issue_stream    (issue_stream),
    .issue_last      (issue_last),
    .issue_skip      (issue_skip),
    .prepare         (prepare),
    .prepare_u       (prepare_u),
    .prepare_c       (prepare_c),
    .prepare_index   (prepare_index),
    .prepared        (prepared),
    .pass_start      (pass_start),
    .pass_root       (pass_root),
    .pass_index      (pass_index),
    .pass_stream     (pass_stream),
    .pass_last       (pass_last),
    .pass_skip       (pass_skip),
    .tone_data       (tone_data),
    .busy            (tone_busy),
    .tone_bus_enable (tone_bus_enable)
  );

  // The alignment command shares the pass command's channel stage. A slice on hold takes the pass as a skip
  // that keeps its stream. The hold stands from one issue to the next, so also when the pass starts.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      command[s] = {align_go, align_target, pass_start, pass_root, pass_index, pass_stream, pass_last & ~issue_hold[s],
                    pass_skip | issue_hold[s], tone_data};
    end
  end

  // CHANNEL GATES
  // Each tone bus stage holds the tones while the phases stand still. The gather stages hold the request
  // address and the response data between valids. The response data follows the store's read register
  // during passes but is read only with its valid, so the stage takes it only then. The settle count
  // covers the partitions' own delayed resets of what they drive into the stages.
  assign channel_reset = ~core_rst_n | ~ports_settled;
  assign command_enable = ~core_rst_n | tone_bus_enable;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      request_enable[s] = channel_reset | combiner_request_valid[s];
      response_enable[s] = channel_reset | slice_response_valid[s];
    end
  end

  // IDLE HOLD INPUTS
  always_comb begin
    gather_busy = 1'b0;
    for (int s = 0; s < 4; s++) begin
      port_busy[s] = slice_fft_valid[s];
      gather_busy = gather_busy | combiner_request_valid[s] | slice_request_valid[s];
      gather_busy = gather_busy | slice_response_valid[s] | combiner_response_valid[s];
    end
  end

  assign report_busy = combiner_rpt_valid | ~report_stage_empty;

  // SLICE 0 CHANNEL STAGES
  prach_fft_stage u_fft_stage0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .rst_async_n  (rst_n),
    .test_mode    (test_mode),
    .open         (port_open),
    .in_valid     (fft0_valid),
    .in_ready     (fft0_ready),
    .in_first     (fft0_first),
    .in_occasion  (fft0_occasion),
    .in_data      (fft0_data),
    .out_valid    (slice_fft_valid[0]),
    .out_ready    (slice_fft_ready[0]),
    .out_first    (slice_fft_first[0]),
    .out_occasion (slice_fft_occasion[0]),
    .out_data     (slice_fft_data[0])
  );

  prach_pipe_stage #(
    .WIDTH      (COMMAND_W),
    .HELD_WIDTH (TONE_BUS_W)
  ) u_command_stage0 (
    .clk      (clk),
    .enable   (command_enable),
    .scan_en  (scan_en),
    .data_in  (command[0]),
    .data_out (slice_command[0])
  );

  prach_pipe_stage #(
    .WIDTH (11)
  ) u_status_stage0 (
    .clk      (clk),
    .enable   (1'b1),
    .scan_en  (scan_en),
    .data_in  (slice_status[0]),
    .data_out (status_q[0])
  );

  prach_pipe_stage #(
    .WIDTH      (9),
    .HELD_WIDTH (8)
  ) u_request_stage0 (
    .clk      (clk),
    .enable   (request_enable[0]),
    .scan_en  (scan_en),
    .data_in  ({combiner_request_valid[0], combiner_request_addr[0]}),
    .data_out ({slice_request_valid[0], slice_request_addr[0]})
  );

  prach_pipe_stage #(
    .WIDTH      (65),
    .HELD_WIDTH (64)
  ) u_response_stage0 (
    .clk      (clk),
    .enable   (response_enable[0]),
    .scan_en  (scan_en),
    .data_in  ({slice_response_valid[0], slice_response_data[0]}),
    .data_out ({combiner_response_valid[0], combiner_response_data[0]})
  );

  // SLICE 0
  prach_slice u_slice0 (
    .clk                 (clk),
    .rst_n               (slice_rst_n[0]),
    .fft_valid           (slice_fft_valid[0]),
    .fft_first           (slice_fft_first[0]),
    .fft_occasion        (slice_fft_occasion[0]),
    .fft_data            (slice_fft_data[0]),
    .fft_ready           (slice_fft_ready[0]),
    .seq_align_hold      (slice_status[0][10]),
    .seq_align_occasion  (slice_status[0][9:8]),
    .seq_align_go        (slice_command[0][COMMAND_W-1]),
    .seq_align_target    (slice_command[0][COMMAND_W-2 -: 2]),
    .seq_stream_ready    (slice_status[0][7]),
    .seq_stream_occasion (slice_status[0][6:5]),
    .seq_stream_index    (slice_status[0][4:3]),
    .seq_pass_start      (slice_command[0][TONE_BUS_W+12]),
    .seq_pass_root       (slice_command[0][TONE_BUS_W+9 +: 3]),
    .seq_pass_index      (slice_command[0][TONE_BUS_W+4 +: 5]),
    .seq_pass_stream     (slice_command[0][TONE_BUS_W+2 +: 2]),
    .seq_pass_last       (slice_command[0][TONE_BUS_W+1]),
    .seq_pass_skip       (slice_command[0][TONE_BUS_W]),
    .seq_pass_done       (slice_status[0][2]),
    .seq_error_short     (slice_status[0][1]),
    .seq_error_long      (slice_status[0][0]),
    .tone_data           (slice_command[0][TONE_BUS_W-1:0]),
    .gather_req_valid    (slice_request_valid[0]),
    .gather_req_addr     (slice_request_addr[0]),
    .gather_rsp_valid    (slice_response_valid[0]),
    .gather_rsp_data     (slice_response_data[0]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[7:0]),
    .scan_out            (scan_out[7:0])
  );

  // SLICE 1 CHANNEL STAGES
  prach_fft_stage u_fft_stage1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .rst_async_n  (rst_n),
    .test_mode    (test_mode),
    .open         (port_open),
    .in_valid     (fft1_valid),
    .in_ready     (fft1_ready),
    .in_first     (fft1_first),
    .in_occasion  (fft1_occasion),
    .in_data      (fft1_data),
    .out_valid    (slice_fft_valid[1]),
    .out_ready    (slice_fft_ready[1]),
    .out_first    (slice_fft_first[1]),
    .out_occasion (slice_fft_occasion[1]),
    .out_data     (slice_fft_data[1])
  );

  prach_pipe_stage #(
    .WIDTH      (COMMAND_W),
    .HELD_WIDTH (TONE_BUS_W)
  ) u_command_stage1 (
    .clk      (clk),
    .enable   (command_enable),
    .scan_en  (scan_en),
    .data_in  (command[1]),
    .data_out (slice_command[1])
  );

  prach_pipe_stage #(
    .WIDTH (11)
  ) u_status_stage1 (
    .clk      (clk),
    .enable   (1'b1),
    .scan_en  (scan_en),
    .data_in  (slice_status[1]),
    .data_out (status_q[1])
  );

  prach_pipe_stage #(
    .WIDTH      (9),
    .HELD_WIDTH (8)
  ) u_request_stage1 (
    .clk      (clk),
    .enable   (request_enable[1]),
    .scan_en  (scan_en),
    .data_in  ({combiner_request_valid[1], combiner_request_addr[1]}),
    .data_out ({slice_request_valid[1], slice_request_addr[1]})
  );

  prach_pipe_stage #(
    .WIDTH      (65),
    .HELD_WIDTH (64)
  ) u_response_stage1 (
    .clk      (clk),
    .enable   (response_enable[1]),
    .scan_en  (scan_en),
    .data_in  ({slice_response_valid[1], slice_response_data[1]}),
    .data_out ({combiner_response_valid[1], combiner_response_data[1]})
  );

  // SLICE 1
  prach_slice u_slice1 (
    .clk                 (clk),
    .rst_n               (slice_rst_n[1]),
    .fft_valid           (slice_fft_valid[1]),
    .fft_first           (slice_fft_first[1]),
    .fft_occasion        (slice_fft_occasion[1]),
    .fft_data            (slice_fft_data[1]),
    .fft_ready           (slice_fft_ready[1]),
    .seq_align_hold      (slice_status[1][10]),
    .seq_align_occasion  (slice_status[1][9:8]),
    .seq_align_go        (slice_command[1][COMMAND_W-1]),
    .seq_align_target    (slice_command[1][COMMAND_W-2 -: 2]),
    .seq_stream_ready    (slice_status[1][7]),
    .seq_stream_occasion (slice_status[1][6:5]),
    .seq_stream_index    (slice_status[1][4:3]),
    .seq_pass_start      (slice_command[1][TONE_BUS_W+12]),
    .seq_pass_root       (slice_command[1][TONE_BUS_W+9 +: 3]),
    .seq_pass_index      (slice_command[1][TONE_BUS_W+4 +: 5]),
    .seq_pass_stream     (slice_command[1][TONE_BUS_W+2 +: 2]),
    .seq_pass_last       (slice_command[1][TONE_BUS_W+1]),
    .seq_pass_skip       (slice_command[1][TONE_BUS_W]),
    .seq_pass_done       (slice_status[1][2]),
    .seq_error_short     (slice_status[1][1]),
    .seq_error_long      (slice_status[1][0]),
    .tone_data           (slice_command[1][TONE_BUS_W-1:0]),
    .gather_req_valid    (slice_request_valid[1]),
    .gather_req_addr     (slice_request_addr[1]),
    .gather_rsp_valid    (slice_response_valid[1]),
    .gather_rsp_data     (slice_response_data[1]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[15:8]),
    .scan_out            (scan_out[15:8])
  );

  // SLICE 2 CHANNEL STAGES
  prach_fft_stage u_fft_stage2 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .rst_async_n  (rst_n),
    .test_mode    (test_mode),
    .open         (port_open),
    .in_valid     (fft2_valid),
    .in_ready     (fft2_ready),
    .in_first     (fft2_first),
    .in_occasion  (fft2_occasion),
    .in_data      (fft2_data),
    .out_valid    (slice_fft_valid[2]),
    .out_ready    (slice_fft_ready[2]),
    .out_first    (slice_fft_first[2]),
    .out_occasion (slice_fft_occasion[2]),
    .out_data     (slice_fft_data[2])
  );

  prach_pipe_stage #(
    .WIDTH      (COMMAND_W),
    .HELD_WIDTH (TONE_BUS_W)
  ) u_command_stage2 (
    .clk      (clk),
    .enable   (command_enable),
    .scan_en  (scan_en),
    .data_in  (command[2]),
    .data_out (slice_command[2])
  );

  prach_pipe_stage #(
    .WIDTH (11)
  ) u_status_stage2 (
    .clk      (clk),
    .enable   (1'b1),
    .scan_en  (scan_en),
    .data_in  (slice_status[2]),
    .data_out (status_q[2])
  );

  prach_pipe_stage #(
    .WIDTH      (9),
    .HELD_WIDTH (8)
  ) u_request_stage2 (
    .clk      (clk),
    .enable   (request_enable[2]),
    .scan_en  (scan_en),
    .data_in  ({combiner_request_valid[2], combiner_request_addr[2]}),
    .data_out ({slice_request_valid[2], slice_request_addr[2]})
  );

  prach_pipe_stage #(
    .WIDTH      (65),
    .HELD_WIDTH (64)
  ) u_response_stage2 (
    .clk      (clk),
    .enable   (response_enable[2]),
    .scan_en  (scan_en),
    .data_in  ({slice_response_valid[2], slice_response_data[2]}),
    .data_out ({combiner_response_valid[2], combiner_response_data[2]})
  );

  // SLICE 2
  prach_slice u_slice2 (
    .clk                 (clk),
    .rst_n               (slice_rst_n[2]),
    .fft_valid           (slice_fft_valid[2]),
    .fft_first           (slice_fft_first[2]),
    .fft_occasion        (slice_fft_occasion[2]),
    .fft_data            (slice_fft_data[2]),
    .fft_ready           (slice_fft_ready[2]),
    .seq_align_hold      (slice_status[2][10]),
    .seq_align_occasion  (slice_status[2][9:8]),
    .seq_align_go        (slice_command[2][COMMAND_W-1]),
    .seq_align_target    (slice_command[2][COMMAND_W-2 -: 2]),
    .seq_stream_ready    (slice_status[2][7]),
    .seq_stream_occasion (slice_status[2][6:5]),
    .seq_stream_index    (slice_status[2][4:3]),
    .seq_pass_start      (slice_command[2][TONE_BUS_W+12]),
    .seq_pass_root       (slice_command[2][TONE_BUS_W+9 +: 3]),
    .seq_pass_index      (slice_command[2][TONE_BUS_W+4 +: 5]),
    .seq_pass_stream     (slice_command[2][TONE_BUS_W+2 +: 2]),
    .seq_pass_last       (slice_command[2][TONE_BUS_W+1]),
    .seq_pass_skip       (slice_command[2][TONE_BUS_W]),
    .seq_pass_done       (slice_status[2][2]),
    .seq_error_short     (slice_status[2][1]),
    .seq_error_long      (slice_status[2][0]),
    .tone_data           (slice_command[2][TONE_BUS_W-1:0]),
    .gather_req_valid    (slice_request_valid[2]),
    .gather_req_addr     (slice_request_addr[2]),
    .gather_rsp_valid    (slice_response_valid[2]),
    .gather_rsp_data     (slice_response_data[2]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[23:16]),
    .scan_out            (scan_out[23:16])
  );

  // SLICE 3 CHANNEL STAGES
  prach_fft_stage u_fft_stage3 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .rst_async_n  (rst_n),
    .test_mode    (test_mode),
    .open         (port_open),
    .in_valid     (fft3_valid),
    .in_ready     (fft3_ready),
    .in_first     (fft3_first),
    .in_occasion  (fft3_occasion),
    .in_data      (fft3_data),
    .out_valid    (slice_fft_valid[3]),
    .out_ready    (slice_fft_ready[3]),
    .out_first    (slice_fft_first[3]),
    .out_occasion (slice_fft_occasion[3]),
    .out_data     (slice_fft_data[3])
  );

  prach_pipe_stage #(
    .WIDTH      (COMMAND_W),
    .HELD_WIDTH (TONE_BUS_W)
  ) u_command_stage3 (
    .clk      (clk),
    .enable   (command_enable),
    .scan_en  (scan_en),
    .data_in  (command[3]),
    .data_out (slice_command[3])
  );

  prach_pipe_stage #(
    .WIDTH (11)
  ) u_status_stage3 (
    .clk      (clk),
    .enable   (1'b1),
    .scan_en  (scan_en),
    .data_in  (slice_status[3]),
    .data_out (status_q[3])
  );

  prach_pipe_stage #(
    .WIDTH      (9),
    .HELD_WIDTH (8)
  ) u_request_stage3 (
    .clk      (clk),
    .enable   (request_enable[3]),
    .scan_en  (scan_en),
    .data_in  ({combiner_request_valid[3], combiner_request_addr[3]}),
    .data_out ({slice_request_valid[3], slice_request_addr[3]})
  );

  prach_pipe_stage #(
    .WIDTH      (65),
    .HELD_WIDTH (64)
  ) u_response_stage3 (
    .clk      (clk),
    .enable   (response_enable[3]),
    .scan_en  (scan_en),
    .data_in  ({slice_response_valid[3], slice_response_data[3]}),
    .data_out ({combiner_response_valid[3], combiner_response_data[3]})
  );

  // SLICE 3
  prach_slice u_slice3 (
    .clk                 (clk),
    .rst_n               (slice_rst_n[3]),
    .fft_valid           (slice_fft_valid[3]),
    .fft_first           (slice_fft_first[3]),
    .fft_occasion        (slice_fft_occasion[3]),
    .fft_data            (slice_fft_data[3]),
    .fft_ready           (slice_fft_ready[3]),
    .seq_align_hold      (slice_status[3][10]),
    .seq_align_occasion  (slice_status[3][9:8]),
    .seq_align_go        (slice_command[3][COMMAND_W-1]),
    .seq_align_target    (slice_command[3][COMMAND_W-2 -: 2]),
    .seq_stream_ready    (slice_status[3][7]),
    .seq_stream_occasion (slice_status[3][6:5]),
    .seq_stream_index    (slice_status[3][4:3]),
    .seq_pass_start      (slice_command[3][TONE_BUS_W+12]),
    .seq_pass_root       (slice_command[3][TONE_BUS_W+9 +: 3]),
    .seq_pass_index      (slice_command[3][TONE_BUS_W+4 +: 5]),
    .seq_pass_stream     (slice_command[3][TONE_BUS_W+2 +: 2]),
    .seq_pass_last       (slice_command[3][TONE_BUS_W+1]),
    .seq_pass_skip       (slice_command[3][TONE_BUS_W]),
    .seq_pass_done       (slice_status[3][2]),
    .seq_error_short     (slice_status[3][1]),
    .seq_error_long      (slice_status[3][0]),
    .tone_data           (slice_command[3][TONE_BUS_W-1:0]),
    .gather_req_valid    (slice_request_valid[3]),
    .gather_req_addr     (slice_request_addr[3]),
    .gather_rsp_valid    (slice_response_valid[3]),
    .gather_rsp_data     (slice_response_data[3]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[31:24]),
    .scan_out            (scan_out[31:24])
  );

  // COMBINER
  prach_combiner u_combiner (
    .clk               (clk),
    .rst_n             (combiner_rst_n),    .gather0_req_valid (combiner_request_valid[0]),
    .gather0_req_addr  (combiner_request_addr[0]),
    .gather0_rsp_valid (combiner_response_valid[0]),
    .gather0_rsp_data  (combiner_response_data[0]),    .gather1_req_valid (combiner_request_valid[1]),
    .gather1_req_addr  (combiner_request_addr[1]),
    .gather1_rsp_valid (combiner_response_valid[1]),
    .gather1_rsp_data  (combiner_response_data[1]),    .gather2_req_valid (combiner_request_valid[2]),
    .gather2_req_addr  (combiner_request_addr[2]),
    .gather2_rsp_valid (combiner_response_valid[2]),
    .gather2_rsp_data  (combiner_response_data[2]),    .gather3_req_valid (combiner_request_valid[3]),
    .gather3_req_addr  (combiner_request_addr[3]),
    .gather3_rsp_valid (combiner_response_valid[3]),
    .gather3_rsp_data  (combiner_response_data[3]),    .seq_root_valid    (root_valid),
    .seq_root_ready    (root_ready),
    .seq_gather_done   (gather_done),
    .cfg_occasion      (cfg_occasion),
    .cfg_root          (cfg_root),
    .cfg_roots         (cfg_roots),
    .cfg_last          (cfg_last),
    .cfg_empty         (cfg_empty),
    .cfg_u             (cfg_u),
    .cfg_zones         (cfg_zones),
    .cfg_first         (cfg_first),
    .cfg_ncs           (cfg_ncs),
    .cfg_threshold     (cfg_threshold),
    .cfg_fraction      (cfg_fraction),
    .cfg_dump          (cfg_dump),
    .rpt_valid         (combiner_rpt_valid),
    .rpt_data          (combiner_rpt_data),
    .rpt_ready         (combiner_rpt_ready),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[39:32]),
    .scan_out          (scan_out[39:32])
  );

  // REPORT PORT
  prach_skid_stage #(
    .WIDTH      (64),
    .CLEAR_DATA (1'b1),
    .PORT_OUT   (1'b1)
  ) u_report_stage (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .rst_async_n (rst_n),
    .test_mode   (test_mode),
    .open        (port_open),
    .pause       (1'b0),
    .in_valid    (combiner_rpt_valid),
    .in_ready    (combiner_rpt_ready),
    .in_data     (combiner_rpt_data),
    .out_valid   (rpt_valid),
    .out_ready   (rpt_ready),
    .out_data    (rpt_data),
    .empty       (report_stage_empty)
  );

  // TOP SCAN CHAINS
  // The flow stitches the top's own flops between scan_in[43:40] and scan_out[43:40]
  assign scan_out[43:40] = 4'b0;

  assign unused_bits = &{1'b0, ahb_hsize, scan_in[43:40]};

endmodule
