// Valid/ready port stage with registered ready, registered outputs and a one-beat skid.
module prach_skid_stage #(
  parameter int   WIDTH = 1,
  parameter logic CLEAR_DATA = 1'b0,         // reset the output data as well
  parameter logic PORT_OUT = 1'b0            // the block's port is on the output side, not the input side
) (
  input  logic             clk,
  input  logic             rst_n,            // core reset, synchronized
  input  logic             rst_async_n,      // the block's reset pin
  input  logic             test_mode,
  input  logic             open,             // port gate
  input  logic             pause,            // keep in_ready low from the next cycle on
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             empty
);

  logic             skid_valid;
  logic             port_rst_n;
  logic             in_rst_n;
  logic             out_rst_n;
  logic [WIDTH-1:0] skid_data;
  logic             push;
  logic             pop;
  logic             out_free;
  logic             out_load;
  logic             out_valid_next;
  logic             skid_valid_next;

  assign push = in_valid & in_ready;
  assign pop = out_valid & out_ready;
  assign out_free = ~out_valid | pop;
  assign out_load = out_free & (skid_valid | push);
  assign empty = ~out_valid & ~skid_valid;

  // NEXT OCCUPANCY
  // in_ready is low whenever the skid register is full, so a push always finds it empty
  always_comb begin
    out_valid_next = out_valid;
    skid_valid_next = skid_valid;
    if (out_free) begin
      out_valid_next = skid_valid | push;
      skid_valid_next = 1'b0;
    end else if (push) begin
      skid_valid_next = 1'b1;
    end
  end

  // PORT RESET
  // The flops that face the block's port take a reset synchronizer of their own, placed with them, so that
  // they all see a fall of rst_n at the same rising edge. The rest of the stage takes the core's reset.
  prach_reset_sync u_reset_sync (
    .clk             (clk),
    .rst_n           (rst_async_n),
    .test_mode       (test_mode),
    .port_rst_sync_n (port_rst_n),
    .rst_sync_n      ()
  );

  // The core's reset holds the port flops too, so that they leave reset no earlier than the port gate
  assign in_rst_n = PORT_OUT ? rst_n : port_rst_n & rst_n;
  assign out_rst_n = PORT_OUT ? port_rst_n & rst_n : rst_n;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!out_rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= out_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!in_rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= open & ~pause & ~skid_valid_next;
    end
  end

  // DATA
  // The skid register follows the input while it is empty, so a push needs no select there
  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= in_data;
    end
  end

  generate
    if (CLEAR_DATA) begin : g_clear
      always_ff @(posedge clk) begin
        if (!out_rst_n) begin
          out_data <= '0;
        end else if (out_load) begin
          out_data <= skid_valid ? skid_data : in_data;
        end
      end
    end else begin : g_keep
      always_ff @(posedge clk) begin
        if (out_load) begin
          out_data <= skid_valid ? skid_data : in_data;
        end
      end
    end
  endgenerate

endmodule
