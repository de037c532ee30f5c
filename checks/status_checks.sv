// STATUS CROSSING
module prach_config_cdc_status_check (
  input logic        clk,
  input logic        hclk,
  input logic        hresetn,
  input logic        taken_hclk,
  input logic        config_taken,
  input logic        status_request,
  input logic        status_acknowledge_clk,
  input logic        status_request_hclk,
  input logic        status_acknowledge,
  input logic [20:0] status_data
);
  timeunit 1ns;
  timeprecision 1ps;

  // The word may be loaded at every clk edge that finds the acknowledge equal to the request once the core
  // has taken its configuration, so each such edge counts as a change even when the counts have not moved.
  // Any other change of the word counts as well. A copy is an hclk edge at which the synchronized request
  // differs from the acknowledge. Both cover the four-phase loop of freeze 3 as well, where they take in
  // some edges that load or copy nothing.
  realtime clk_period = 0.0;
  realtime clk_edge = 0.0;
  realtime load_time = -1.0;
  realtime change_time = 0.0;
  realtime copy_time = 0.0;
  bit clocked = 0;
  bit changed = 0;
  bit copied = 0;
  string change_kind = "";
  logic [20:0] copied_word;

  function automatic void note_change(string kind);
    if (copied && $realtime - copy_time < clk_period) begin
      $error("%m: status word %s at %0.3f ns, %0.3f ns after it was copied into hclk (%06x) at %0.3f ns", kind,
             $realtime, $realtime - copy_time, copied_word, copy_time);
    end
    changed = 1;
    change_kind = kind;
    change_time = $realtime;
  endfunction

  always @(posedge clk) begin
    if (clocked) begin
      clk_period = $realtime - clk_edge;
    end
    clocked = 1;
    clk_edge = $realtime;
    if (status_request === status_acknowledge_clk && config_taken === 1'b1) begin
      load_time = $realtime;
      note_change("reloaded");
    end
  end

  always @(status_data) begin
    if ($realtime != load_time) begin
      note_change("changed");
    end
  end

  always @(posedge hclk) begin
    if (hresetn === 1'b1 && taken_hclk === 1'b1 && status_request_hclk !== status_acknowledge) begin
      if (changed && $realtime - change_time < clk_period) begin
        $error("%m: status word (%06x) copied into hclk at %0.3f ns, %0.3f ns after it was %s at %0.3f ns", status_data,
               $realtime, $realtime - change_time, change_kind, change_time);
      end
      copied = 1;
      copy_time = $realtime;
      copied_word = status_data;
    end
  end

endmodule

bind prach_config_cdc prach_config_cdc_status_check u_status_check (.*);
