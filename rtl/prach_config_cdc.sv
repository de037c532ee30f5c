// Configuration and status crossing between hclk and clk, with a four-phase and a two-phase handshake.
module prach_config_cdc (
  // HCLK SIDE
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         scan_en,
  input  logic [14:0]  staging_occasion,
  input  logic [19:0]  staging_detect,
  input  logic [159:0] staging_root_a,
  input  logic [103:0] staging_root_b,
  input  logic         commit_claim,
  input  logic         commit_go,
  output logic         busy,
  output logic         held,
  output logic         core_reset,
  output logic [20:0]  core_status_hclk,

  // CLK SIDE
  input  logic         clk,
  input  logic         core_rst_n,           // synchronized core reset
  input  logic         rst_async_n,          // the block's reset pin
  input  logic         test_mode,
  input  logic [20:0]  core_status,
  output logic [14:0]  shadow_occasion,
  output logic [19:0]  shadow_detect,
  output logic [159:0] shadow_root_a,
  output logic [103:0] shadow_root_b,
  output logic         config_taken          // the first transfer since the core reset has been copied
);

  localparam int SET_W = 15 + 20 + 160 + 104;

  logic [SET_W-1:0] staging_set;
  logic [SET_W-1:0] hold_set;                // no reset: stable whenever a request can be seen
  logic             hold_empty;              // the transfer carries the empty configuration
  logic             pending;
  logic             request;
  logic             request_start;
  logic             handshake;                // from the request to the fall of its acknowledge
  logic [2:0]       drain_count;
  logic             acknowledge_hclk;
  logic             want_hclk;
  logic             taken_hclk;
  logic             automatic_start;
  logic             status_request_hclk;
  logic             status_acknowledge;

  logic             request_clk;
  logic             acknowledge;
  logic             want;
  logic [SET_W-1:0] shadow_set;
  logic             hold_clk;
  logic             shadow_clk;
  logic             shadow_copy;
  logic             shadow_pass;
  logic             status_request;
  logic             status_acknowledge_clk;
  logic [20:0]      status_data;
  logic             port_rst_n;
  logic             flag_rst_n;
  logic             status_load;

  assign staging_set = {staging_occasion, staging_detect, staging_root_a, staging_root_b};

  // SYNCHRONIZERS INTO HCLK
  prach_sync u_acknowledge_sync (
    .clk      (hclk),
    .async_in (acknowledge),
    .sync_out (acknowledge_hclk)
  );

  prach_sync u_want_sync (
    .clk      (hclk),
    .async_in (want),
    .sync_out (want_hclk)
  );

  prach_sync u_taken_sync (
    .clk      (hclk),
    .async_in (config_taken),
    .sync_out (taken_hclk)
  );

  prach_sync u_status_request_sync (
    .clk      (hclk),
    .async_in (status_request),
    .sync_out (status_request_hclk)
  );

  // HOLD SET
  // hresetn can withdraw a request that the clk side still copies up to three clk cycles later, which is
  // before any commit can write the hold set again. The next request then waits for the drain count and for
  // the late acknowledge to fall. BUSY leaves that acknowledge out, so a commit may follow hresetn at once.
  assign automatic_start = want_hclk & ~busy & ~commit_claim & ~commit_go;
  assign request_start = hresetn & pending & ~request & ~acknowledge_hclk & (drain_count == '0);

  prach_clock_gate u_hold_gate (
    .clk       (hclk),
    .enable    (hresetn & commit_go),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_set <= staging_set;
  end

  always_ff @(posedge hclk) begin
    if (request_start) begin
      hold_empty <= ~held;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      held <= 1'b0;
    end else if (commit_go) begin
      held <= 1'b1;
    end
  end

  // REQUEST
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      drain_count <= '1;
    end else if (drain_count != '0) begin
      drain_count <= drain_count - 3'd1;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      pending <= 1'b0;
      request <= 1'b0;
      handshake <= 1'b0;
    end else begin
      if (request_start) begin
        handshake <= 1'b1;
      end else if (!request && !acknowledge_hclk) begin
        handshake <= 1'b0;
      end
      if (commit_go || automatic_start) begin
        pending <= 1'b1;
      end else if (request_start) begin
        pending <= 1'b0;
      end
      if (request_start) begin
        request <= 1'b1;
      end else if (acknowledge_hclk) begin
        request <= 1'b0;
      end
    end
  end

  assign busy = pending | handshake;
  assign core_reset = ~taken_hclk;

  // STATUS RECEIVE
  // A change of the synchronized request asks for a copy, and the acknowledge echoes the request. The
  // acknowledge follows it through hresetn as well, since an acknowledge that hresetn moved would ask for a
  // copy while the clk side reloads. Only with the core also held, as at power-up, does hresetn clear it.
  always_ff @(posedge hclk) begin
    if (!hresetn && !taken_hclk) begin
      status_acknowledge <= 1'b0;
    end else begin
      status_acknowledge <= status_request_hclk;
    end
  end

  // hresetn leaves the copy alone, so CORE_STATUS reads the core's word in the first access after it; the
  // core's own reset clears the copy through the taken flag
  always_ff @(posedge hclk) begin
    if (!taken_hclk) begin
      core_status_hclk <= '0;
    end else if (status_request_hclk != status_acknowledge) begin
      core_status_hclk <= status_data;
    end
  end

  // SYNCHRONIZERS INTO CLK
  prach_sync u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_clk)
  );

  prach_sync u_status_acknowledge_sync (
    .clk      (clk),
    .async_in (status_acknowledge),
    .sync_out (status_acknowledge_clk)
  );

  // SHADOW SET
  assign shadow_copy = request_clk & ~acknowledge;

  // The flags take a reset synchronizer of their own, which passes a fall of rst_n on a cycle ahead of the
  // core's, so that the taken flag and STATUS.CORE_RESET follow the ports
  prach_reset_sync u_reset_sync (
    .clk             (clk),
    .rst_n           (rst_async_n),
    .test_mode       (test_mode),
    .port_rst_sync_n (port_rst_n),
    .rst_sync_n      ()
  );

  assign flag_rst_n = port_rst_n & core_rst_n;

  always_ff @(posedge clk) begin
    if (!flag_rst_n) begin
      acknowledge <= 1'b0;
      config_taken <= 1'b0;
      want <= 1'b0;
    end else begin
      if (shadow_copy) begin
        acknowledge <= 1'b1;
        config_taken <= 1'b1;
      end else if (!request_clk) begin
        acknowledge <= 1'b0;
      end
      want <= ~config_taken;
    end
  end

  // The core reset opens the shadow gate and loads zeros, as does a transfer of the empty configuration
  assign shadow_pass = core_rst_n & ~hold_empty;

  prach_clock_gate u_shadow_gate (
    .clk       (clk),
    .enable    (~core_rst_n | shadow_copy),
    .scan_en   (scan_en),
    .gated_clk (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shadow_set <= hold_set & {SET_W{shadow_pass}};
  end

  assign {shadow_occasion, shadow_detect, shadow_root_a, shadow_root_b} = shadow_set;

  // STATUS SEND
  // The word reloads, and the request toggles, only once the acknowledge has echoed the request, so never
  // while a copy is asked for. A core reset never takes a request back: it holds the request at the
  // opposite of the acknowledge, which leaves a round in flight as it is and starts one on the word as it
  // stands otherwise.
  assign status_load = (status_request == status_acknowledge_clk) & config_taken & flag_rst_n;

  always_ff @(posedge clk) begin
    if (!flag_rst_n) begin
      status_request <= ~status_acknowledge_clk;
    end else if (status_load) begin
      status_request <= ~status_request;
    end
  end

  always_ff @(posedge clk) begin
    if (status_load) begin
      status_data <= core_status;
    end
  end

endmodule
