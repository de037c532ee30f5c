// Partition reset stages and the gate that holds the ports closed around a core reset.
module prach_port_gate (
  input  logic       clk,
  input  logic       rst_n,                  // core reset from the synchronizer
  input  logic       config_taken,
  output logic [3:0] slice_rst_n,
  output logic       combiner_rst_n,
  output logic       settled,                // every partition has left reset
  output logic       port_open
);

  // The partitions leave reset two edges after the top logic, through this stage and their boundary
  // register; the rest is margin.
  localparam int SETTLE_CYCLES = 7;

  logic [2:0] settle_count;

  // PARTITION RESETS
  always_ff @(posedge clk) begin
    slice_rst_n <= {4{rst_n}};
    combiner_rst_n <= rst_n;
  end

  // SETTLE COUNT
  assign settled = (settle_count == 3'(SETTLE_CYCLES));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 3'd1;
    end
  end

  // GATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_open <= 1'b0;
    end else begin
      port_open <= settled & config_taken;
    end
  end

endmodule
