// AHB-Lite register file on hclk: staging registers, commit, status and identification.
module prach_ahb_regs (
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         scan_en,

  // AHB-LITE
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  // STAGING SET
  output logic [14:0]  occasion_cfg,         // {NCS, DUMP, ROOTS}
  output logic [19:0]  detect_cfg,           // {FRACTION, THRESHOLD}
  output logic [159:0] root_a_cfg,           // per root {C, U}
  output logic [103:0] root_b_cfg,           // per root {FIRST, ZONES}

  // COMMIT AND STATUS
  output logic         commit_claim,         // address phase of a COMMIT write that is not refused
  output logic         commit_go,            // data phase of that write with GO set
  input  logic         busy,
  input  logic         held,
  input  logic         core_reset,
  input  logic [20:0]  core_status
);

  localparam logic [31:0] ID_VALUE = 32'h5052_4101;

  // WORD ADDRESSES
  localparam logic [9:0] ID_WORD = 10'h000;
  localparam logic [9:0] COMMIT_WORD = 10'h002;
  localparam logic [9:0] STATUS_WORD = 10'h003;
  localparam logic [9:0] OCCASION_WORD = 10'h004;
  localparam logic [9:0] DETECT_WORD = 10'h005;
  localparam logic [9:0] CORE_STATUS_WORD = 10'h006;
  localparam logic [5:0] ROOT_PAGE = 6'h04;  // words 0x040 to 0x04F

  logic        select;
  logic [9:0]  address_word;
  logic        commit_address;
  logic        refused;
  logic        write_phase;
  logic [9:0]  write_word;
  logic        commit_phase;
  logic        busy_now;
  logic        held_now;

  logic [14:0] occasion_d;
  logic [19:0] detect_d;
  logic [19:0] root_a_d;
  logic [12:0] root_b_d;
  logic        occasion_clk;
  logic        detect_clk;
  logic [7:0]  root_a_clk;
  logic [7:0]  root_b_clk;
  logic [19:0] root_a_value;
  logic [12:0] root_b_value;
  logic        writable;
  logic        forward;
  logic [31:0] field_mask;
  logic [31:0] stored_value;
  logic [31:0] read_value;
  logic        unused_bits;

  assign unused_bits = &{1'b0, ahb_haddr[1:0], ahb_htrans[0]};

  // ADDRESS PHASE
  assign select = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign address_word = ahb_haddr[11:2];
  assign commit_address = select & ahb_hwrite & (address_word == COMMIT_WORD);

  // A commit in its data phase makes the core busy from the next edge on
  assign busy_now = busy | commit_go;
  assign held_now = held | commit_go;
  assign refused = commit_address & busy_now;
  assign commit_claim = commit_address & ~busy_now;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      write_phase <= 1'b0;
      write_word <= '0;
      commit_phase <= 1'b0;
    end else begin
      write_phase <= select & ahb_hwrite & ~refused;
      write_word <= address_word;
      commit_phase <= commit_claim;
    end
  end

  assign commit_go = commit_phase & ahb_hwdata[0];

  // RESPONSE
  // A refused COMMIT gets ERROR for two cycles, the first with hreadyout low
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else if (!ahb_hreadyout) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b1;
    end else if (refused) begin
      ahb_hreadyout <= 1'b0;
      ahb_hresp <= 1'b1;
    end else begin
      ahb_hresp <= 1'b0;
    end
  end

  // STAGING WRITES
  // Each staging register has its own clock gate; hresetn opens them all and loads zeros
  assign occasion_d = hresetn ? {ahb_hwdata[25:16], ahb_hwdata[8], ahb_hwdata[3:0]} : '0;
  assign detect_d = hresetn ? ahb_hwdata[19:0] : '0;
  assign root_a_d = hresetn ? {ahb_hwdata[25:16], ahb_hwdata[9:0]} : '0;
  assign root_b_d = hresetn ? {ahb_hwdata[13:8], ahb_hwdata[6:0]} : '0;

  prach_clock_gate u_occasion_gate (
    .clk       (hclk),
    .enable    (~hresetn | (write_phase & (write_word == OCCASION_WORD))),
    .scan_en   (scan_en),
    .gated_clk (occasion_clk)
  );

  prach_clock_gate u_detect_gate (
    .clk       (hclk),
    .enable    (~hresetn | (write_phase & (write_word == DETECT_WORD))),
    .scan_en   (scan_en),
    .gated_clk (detect_clk)
  );

  always_ff @(posedge occasion_clk) begin
    occasion_cfg <= occasion_d;
  end

  always_ff @(posedge detect_clk) begin
    detect_cfg <= detect_d;
  end

  generate
    for (genvar r = 0; r < 8; r++) begin : g_root
      prach_clock_gate u_root_a_gate (
        .clk       (hclk),
        .enable    (~hresetn | (write_phase & (write_word == {ROOT_PAGE, 3'(r), 1'b0}))),
        .scan_en   (scan_en),
        .gated_clk (root_a_clk[r])
      );

      prach_clock_gate u_root_b_gate (
        .clk       (hclk),
        .enable    (~hresetn | (write_phase & (write_word == {ROOT_PAGE, 3'(r), 1'b1}))),
        .scan_en   (scan_en),
        .gated_clk (root_b_clk[r])
      );

      logic [19:0] root_a;
      logic [12:0] root_b;

      always_ff @(posedge root_a_clk[r]) begin
        root_a <= root_a_d;
      end

      always_ff @(posedge root_b_clk[r]) begin
        root_b <= root_b_d;
      end

      assign root_a_cfg[20*r +: 20] = root_a;
      assign root_b_cfg[13*r +: 13] = root_b;
    end
  endgenerate

  // READ DATA
  always_comb begin
    stored_value = '0;
    root_a_value = '0;
    root_b_value = '0;
    writable = 1'b0;
    field_mask = '0;
    case (address_word)
      ID_WORD: stored_value = ID_VALUE;
      STATUS_WORD: stored_value = {29'b0, held_now, core_reset, busy_now};
      OCCASION_WORD: begin
        stored_value = {6'b0, occasion_cfg[14:5], 7'b0, occasion_cfg[4], 4'b0, occasion_cfg[3:0]};
        writable = 1'b1;
        field_mask = 32'h03FF_010F;
      end
      DETECT_WORD: begin
        stored_value = {12'b0, detect_cfg};
        writable = 1'b1;
        field_mask = 32'h000F_FFFF;
      end
      CORE_STATUS_WORD: stored_value = {11'b0, core_status};
      default: begin
        if (address_word[9:4] == ROOT_PAGE) begin
          writable = 1'b1;
          if (address_word[0]) begin
            root_b_value = root_b_cfg[13*address_word[3:1] +: 13];
            stored_value = {18'b0, root_b_value[12:7], 1'b0, root_b_value[6:0]};
            field_mask = 32'h0000_3F7F;
          end else begin
            root_a_value = root_a_cfg[20*address_word[3:1] +: 20];
            stored_value = {6'b0, root_a_value[19:10], 6'b0, root_a_value[9:0]};
            field_mask = 32'h03FF_03FF;
          end
        end
      end
    endcase
  end

  // A read right behind a write to the same register takes the write data
  assign forward = write_phase & writable & (write_word == address_word);
  assign read_value = forward ? (ahb_hwdata & field_mask) : stored_value;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ahb_hrdata <= '0;
    end else if (select && !ahb_hwrite) begin
      ahb_hrdata <= read_value;
    end
  end

endmodule
