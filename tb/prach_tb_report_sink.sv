module prach_tb_report_sink (
  input  logic        clk,
  input  longint      cycle,
  input  logic        rpt_valid,
  input  logic [63:0] rpt_data,
  output logic        rpt_ready
);
  timeunit 1ns;
  timeprecision 1ps;

  // RECEIVED
  logic [63:0] received [$];
  longint received_cycle [$];

  // EXPECTED
  logic [63:0] expected [$];
  int expect_next = 0;             // index of the next expected report
  bit compare = 0;
  int errors = 0;
  string run_name = "";

  // READY
  bit armed = 0;                   // set once the first reset has acted
  int ready_percent = 100;         // share of cycles with rpt_ready high
  bit hold_low = 0;

  initial begin
    rpt_ready = 1'b0;
  end

  function automatic string describe(logic [63:0] word);
    case (word[63:62])
      2'd1: return $sformatf("detection occasion %0d root %0d preamble %0d doppler %0d timing %0d metric %04x second %04x",
                             word[61:60], word[59:57], word[56:51], word[50], word[49:40], word[31:16], word[15:0]);
      2'd2: return $sformatf("end occasion %0d roots %0d detections %0d energy %0d",
                             word[61:60], word[59:56], word[55:48], word[44:0]);
      2'd3: return $sformatf("dump root %0d delay %0d powers %04x %04x %04x",
                             word[61:59], word[58:49], word[47:32], word[31:16], word[15:0]);
      default: return "type 0";
    endcase
  endfunction

  function automatic bit load(string path);
    int descriptor;
    string line;
    logic [63:0] word;
    expected.delete();
    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      return 0;
    end
    while (!$feof(descriptor)) begin
      line = "";
      void'($fgets(line, descriptor));
      if ($sscanf(line, "%h", word) == 1) begin
        expected.push_back(word);
      end
    end
    $fclose(descriptor);
    return expected.size() > 0;
  endfunction

  function automatic int occasion_start(int occasion_index);
    int seen;
    seen = 0;
    if (occasion_index == 0) begin
      return 0;
    end
    for (int i = 0; i < expected.size(); i++) begin
      if (expected[i][63:62] == 2'd2) begin
        seen++;
        if (seen == occasion_index) begin
          return i + 1;
        end
      end
    end
    return expected.size();
  endfunction

  function automatic int expected_occasions();
    int seen;
    seen = 0;
    foreach (expected[i]) begin
      if (expected[i][63:62] == 2'd2) begin
        seen++;
      end
    end
    return seen;
  endfunction

  function automatic bit all_received();
    return expect_next >= expected.size();
  endfunction

  // TAKE AND COMPARE
  always @(posedge clk) begin
    if (armed && rpt_valid === 1'b1 && rpt_ready === 1'b1) begin
      received.push_back(rpt_data);
      received_cycle.push_back(cycle);
      if (compare) begin
        if (expect_next >= expected.size()) begin
          errors++;
          if (errors <= 20) begin
            $display("ERROR %s cycle %0d: report %0d not expected: %016x (%s)",
                     run_name, cycle, expect_next, rpt_data, describe(rpt_data));
          end
        end else if (rpt_data !== expected[expect_next]) begin
          errors++;
          if (errors <= 20) begin
            $display("ERROR %s cycle %0d: report %0d expected %016x (%s) seen %016x (%s)",
                     run_name, cycle, expect_next, expected[expect_next], describe(expected[expect_next]),
                     rpt_data, describe(rpt_data));
          end
        end
        expect_next++;
      end
    end
    rpt_ready <= armed && !hold_low && ($urandom_range(99) < ready_percent);
  end

endmodule
