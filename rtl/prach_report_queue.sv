// Report queue in front of the report port, which offers a word at most every other cycle.
module prach_report_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [63:0] push_data,
  output logic [3:0]  free,
  output logic        rpt_valid,
  output logic [63:0] rpt_data,
  input  logic        rpt_ready              // registered at the boundary, so of the previous cycle
);

  localparam int DEPTH = 4;

  logic [63:0] entry_data [DEPTH];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  count;
  logic        offered;
  logic        holding;
  logic        taken;
  logic        keep;
  logic        load;

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clock;
    logic [63:0] entry;

    prach_clock_gate u_gate (
      .clk       (clk),
      .enable    (push & (write_pointer == 2'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= push_data;
    end

    assign entry_data[i] = entry;
  end

  assign free = 4'(DEPTH) - 4'(count);

  // PORT
  // rpt_ready arrives a cycle late, so after each offer the port waits a cycle for its outcome. A word
  // not taken is offered again; rpt_data changes only when a new word is offered.
  assign taken = offered & rpt_ready;
  assign keep = holding & ~taken;
  assign load = ~rpt_valid & ~keep & (count != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      offered <= 1'b0;
      holding <= 1'b0;
      rpt_valid <= 1'b0;
      rpt_data <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (load) begin
        read_pointer <= read_pointer + 2'd1;
        rpt_data <= entry_data[read_pointer];
      end
      count <= count + 3'(push) - 3'(load);
      offered <= rpt_valid;
      holding <= keep | load;
      rpt_valid <= ~rpt_valid & (keep | load);
    end
  end

endmodule
