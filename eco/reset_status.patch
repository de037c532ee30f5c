--- a/rtl/prach_port_gate.sv
+++ b/rtl/prach_port_gate.sv
@@ -5,6 +5,7 @@
   input  logic       config_taken,
   output logic [3:0] slice_rst_n,
   output logic       combiner_rst_n,
+  output logic       settled,                // every partition has left reset
   output logic       port_open
 );
 
@@ -13,7 +14,6 @@
   localparam int SETTLE_CYCLES = 7;
 
   logic [2:0] settle_count;
-  logic       settled;
 
   // PARTITION RESETS
   always_ff @(posedge clk) begin
--- a/rtl/prach_top.sv
+++ b/rtl/prach_top.sv
@@ -66,6 +66,7 @@
   logic                  core_rst_n;
   logic [3:0]            slice_rst_n;
   logic                  combiner_rst_n;
+  logic                  ports_settled;
   logic                  port_open;
   logic                  config_taken;
 
@@ -175,6 +176,7 @@
     .config_taken   (config_taken),
     .slice_rst_n    (slice_rst_n),
     .combiner_rst_n (combiner_rst_n),
+    .settled        (ports_settled),
     .port_open      (port_open)
   );
 
@@ -229,16 +231,19 @@
   );
 
   // SEQUENCER
+  // The slices leave reset two edges after the sequencer, so their status stages can still hold a word
+  // from before a short rst_n pulse when the sequencer starts. Its event bits count only once the settle
+  // count has ended. The other fields are read only after an alignment, which needs the hold bits.
   always_comb begin
     for (int s = 0; s < 4; s++) begin
-      align_hold[s] = status_q[s][10];
+      align_hold[s] = ports_settled & status_q[s][10];
       align_occasion[2*s +: 2] = status_q[s][9:8];
       stream_ready[s] = status_q[s][7];
       stream_occasion[2*s +: 2] = status_q[s][6:5];
       stream_index[2*s +: 2] = status_q[s][4:3];
-      pass_done[s] = status_q[s][2];
-      error_short[s] = status_q[s][1];
-      error_long[s] = status_q[s][0];
+      pass_done[s] = ports_settled & status_q[s][2];
+      error_short[s] = ports_settled & status_q[s][1];
+      error_long[s] = ports_settled & status_q[s][0];
     end
   end
 
