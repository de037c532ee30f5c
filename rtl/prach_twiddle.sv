// Registered twiddle lookup with two cycles of latency.
module prach_twiddle (
  input  logic        clk,
  input  logic [9:0]  phase,
  output logic [11:0] tone_re,
  output logic [11:0] tone_im
);

  logic [9:0]  phase_q;
  logic [11:0] table_re;
  logic [11:0] table_im;

  always_ff @(posedge clk) begin
    phase_q <= phase;
  end

  prach_twiddle_rom u_rom (
    .phase   (phase_q),
    .tone_re (table_re),
    .tone_im (table_im)
  );

  always_ff @(posedge clk) begin
    tone_re <= table_re;
    tone_im <= table_im;
  end

endmodule
