// One register stage of a channel bus between the top and a partition.
module prach_pipe_stage #(
  parameter int WIDTH = 1,
  parameter int HELD_WIDTH = 0               // low bits clocked through the stage's own gate
) (
  input  logic             clk,
  input  logic             enable,           // opens the gate of the held bits
  input  logic             scan_en,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  generate
    if (HELD_WIDTH == 0) begin : g_open
      logic unused_bits;

      always_ff @(posedge clk) begin
        data_out <= data_in;
      end

      assign unused_bits = &{1'b0, enable, scan_en};
    end else begin : g_held
      logic                  held_clk;
      logic [HELD_WIDTH-1:0] held_data;

      prach_clock_gate u_gate (
        .clk       (clk),
        .enable    (enable),
        .scan_en   (scan_en),
        .gated_clk (held_clk)
      );

      always_ff @(posedge held_clk) begin
        held_data <= data_in[HELD_WIDTH-1:0];
      end

      if (HELD_WIDTH < WIDTH) begin : g_passed
        logic [WIDTH-HELD_WIDTH-1:0] passed_data;

        always_ff @(posedge clk) begin
          passed_data <= data_in[WIDTH-1:HELD_WIDTH];
        end

        assign data_out = {passed_data, held_data};
      end else begin : g_all
        assign data_out = held_data;
      end
    end
  endgenerate

endmodule
