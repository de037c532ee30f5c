// Ping-pong spectrum banks A and B, each two 256-word SRAMs holding one 420-word stream.
module prach_spectrum_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        write_enable,
  input  logic        write_bank,
  input  logic [8:0]  write_word,
  input  logic [63:0] write_data,

  input  logic        read_enable,
  input  logic        read_bank,
  input  logic [8:0]  read_word,
  output logic [63:0] read_data             // registered, two cycles after the read
);

  // SRAM SELECT
  // Words 0..255 sit in the first SRAM of a bank and words 256..419 in the second. The loader only
  // writes a free bank and the passes only read a loaded one, so no SRAM sees both in one cycle.
  logic [3:0]  sram_write;
  logic [3:0]  sram_read;
  logic [63:0] sram_data [4];
  logic [1:0]  read_select;
  logic        read_pending;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      sram_write[index] = write_enable && {write_bank, write_word[8]} == 2'(index);
      sram_read[index] = read_enable && {read_bank, read_word[8]} == 2'(index);
    end
  end

  for (genvar index = 0; index < 4; index++) begin : g_sram
    prach_sram_256x64 u_sram (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (sram_write[index] || sram_read[index]),
      .write      (sram_write[index]),
      .address    (sram_write[index] ? write_word[7:0] : read_word[7:0]),
      .write_data (write_data),
      .read_data  (sram_data[index])
    );
  end

  // READ REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_select <= 2'd0;
    end else begin
      read_pending <= read_enable;
      read_select <= {read_bank, read_word[8]};
    end
  end

  // READ DATA GATE
  logic data_enable;
  logic read_clk;

  assign data_enable = !rst_n || read_pending;

  prach_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (data_enable),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (read_pending) begin
      read_data <= sram_data[read_select];
    end
  end

endmodule
