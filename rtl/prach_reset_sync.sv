// Reset synchronizer: catches a fall of rst_n at once and passes it on at clock edges.
module prach_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic port_rst_sync_n,              // port-facing flops, at the first edge that sees the fall
  output logic rst_sync_n                    // the rest of the core, one edge later
);

  logic first_stage;
  logic second_stage;
  logic fall_stage;
  logic core_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // The clear of the first two stages reaches no other register. The falling-edge stage gives the
  // asynchronous fall half a period to settle, so that the port-facing flops all see it at one rising
  // edge. Their reset path is only half a period, so the rest of the core takes the copy a cycle later.
  always_ff @(negedge clk) begin
    fall_stage <= second_stage;
  end

  always_ff @(posedge clk) begin
    core_stage <= fall_stage;
  end

  // Scan shift and capture must see the pin itself, so the synchronizer is bypassed in test mode. The
  // bypass term is a gate of its own, so that timing and the crossing check see test_mode hold it at 0.
  (* keep *) logic bypass;

  assign bypass = test_mode & rst_n;
  assign port_rst_sync_n = bypass | (~test_mode & fall_stage);
  assign rst_sync_n = bypass | (~test_mode & core_stage);

endmodule
