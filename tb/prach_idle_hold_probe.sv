// Idle hold probe of the overlap bench.
//
// The plan (Power, Idle hold) defines idle_hold as the sequencer's flop that is high whenever nothing is
// issued, offered, gathered, transformed, paired or reported and no stream or beat waits. The overlap
// bench's run idle_after holds the ports quiet for 25,000 cycles, starting 2,000 cycles after occasion 0's
// end report, so the hold must be high in every cycle of that window. This probe is bound into the
// sequencer and fails the run otherwise. No port shows the hold, so only such a probe sees a term that
// keeps it low, as a stuck channel valid in the top's busy term does.
//
// Sign-off's bench runs of the overlap bench compile it with the RTL. Its mutant runs simulate a flattened
// netlist of the design, in which the bind finds no sequencer, so the probe does not take part in them. The
// port-trace builds leave it out, since RTL freeze 2 has no idle hold.
module prach_idle_hold_probe (
  input logic clk,
  input logic rst_n,
  input logic idle_hold
);

  int low_cycles = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b1 && prach_overlap_tb.idle_window && idle_hold !== 1'b1) begin
      low_cycles++;
      if (low_cycles <= 5) begin
        $error("%m: idle hold %b in cycle %0d of the idle window", idle_hold, prach_overlap_tb.cycle);
      end
    end
  end

endmodule

bind prach_occasion_sequencer prach_idle_hold_probe u_idle_hold_probe (.clk(clk), .rst_n(rst_n), .idle_hold(idle_hold));
