module prach_tb_ahb_master (
  input  logic        hclk,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam int SLOTS = 16;

  // TRANSFER LIST
  int count = 0;
  bit slot_write [SLOTS];
  logic [11:0] slot_address [SLOTS];
  logic [31:0] slot_wdata [SLOTS];
  logic [2:0] slot_size [SLOTS];
  logic [31:0] slot_rdata [SLOTS];
  logic slot_resp [SLOTS];         // hresp at the completing edge
  int slot_waits [SLOTS];          // data-phase edges with hreadyout low
  bit slot_wait_error [SLOTS];     // every such edge had hresp high
  bit busy = 0;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
  end

  function automatic void clear();
    count = 0;
  endfunction

  function automatic void add(bit write, logic [11:0] address, logic [31:0] wdata, logic [2:0] size = 3'd2);
    slot_write[count] = write;
    slot_address[count] = address;
    slot_wdata[count] = wdata;
    slot_size[count] = size;
    slot_rdata[count] = 'x;
    slot_resp[count] = 1'bx;
    slot_waits[count] = 0;
    slot_wait_error[count] = 1;
    count++;
  endfunction

  function automatic void drive_address(int slot);
    if (slot >= 0) begin
      hsel = 1'b1;
      htrans = NONSEQ;
      haddr = slot_address[slot];
      hwrite = slot_write[slot];
      hsize = slot_size[slot];
    end else begin
      hsel = 1'b0;
      htrans = IDLE;
      hwrite = 1'b0;
    end
  endfunction

  // Runs the list back to back. Outputs change 50 ps after a rising edge: a non-blocking assignment from
  // a resumed task is seen at the same edge by some simulators. With now set the caller is just past a
  // rising hclk edge, and the first address phase is sampled at the next one.
  task automatic run(bit now = 0);
    int address_slot;
    int data_slot;
    busy = 1;
    if (!now) begin
      @(posedge hclk);
      #0.05ns;
    end
    address_slot = (count > 0) ? 0 : -1;
    data_slot = -1;
    drive_address(address_slot);
    while (address_slot >= 0 || data_slot >= 0) begin
      @(posedge hclk);
      if (hreadyout === 1'b1) begin
        if (data_slot >= 0) begin
          slot_rdata[data_slot] = hrdata;
          slot_resp[data_slot] = hresp;
        end
        data_slot = address_slot;
        if (address_slot >= 0 && address_slot + 1 < count) begin
          address_slot = address_slot + 1;
        end else begin
          address_slot = -1;
        end
        #0.05ns;
        hwdata = (data_slot >= 0 && slot_write[data_slot]) ? slot_wdata[data_slot] : 32'h0;
        drive_address(address_slot);
      end else if (data_slot >= 0) begin
        slot_waits[data_slot]++;
        if (hresp !== 1'b1) begin
          slot_wait_error[data_slot] = 0;
        end
      end
    end
    busy = 0;
  endtask

endmodule
