--- a/rtl/drs_sample_arith.sv
+++ b/rtl/drs_sample_arith.sv
@@ -328,6 +328,8 @@
   logic [19:0] send_elapsed;
   logic [19:0] ack_elapsed;
   logic [19:0] interval;
+  (* keep *)
+  logic        interval_zero;
   logic [12:0] lost_delta;
   logic [12:0] round_lost;
   logic [7:0]  sequence_count;
@@ -337,6 +339,15 @@
   assign send_elapsed    = s7_newest[REC_SEND_TIME +: 20] - s7_newest[REC_FIRST_SENT +: 20];
   assign ack_elapsed     = s7_word[CS_DELIVERED_TIME +: 20] - s7_newest[REC_DELIVERED_TIME +: 20];
   assign interval        = (send_elapsed > ack_elapsed) ? send_elapsed : ack_elapsed;
+
+  // A sample with both elapsed times zero reports an interval of one tick.
+  // The test compares the S7 operands beside the subtractions and reaches
+  // interval bit 0 alone, so the subtractions and the comparison keep their
+  // depth. The flag is a kept net, so that a layout change can take its
+  // cone whole.
+  assign interval_zero   = s7_retire
+                        && (s7_newest[REC_SEND_TIME +: 20] == s7_newest[REC_FIRST_SENT +: 20])
+                        && (s7_word[CS_DELIVERED_TIME +: 20] == s7_newest[REC_DELIVERED_TIME +: 20]);
   assign lost_delta      = s7_word[CS_LOST +: 13] - s7_newest[REC_LOST +: 13];
   assign round_lost      = s7_round_start ? (s7_word[CS_LOST +: 13] - s7_old_round_lost) : 13'd0;
 
@@ -354,6 +365,7 @@
       sample_next[SMP_LOSS_ROUND]       = s7_round_start && s7_loss_round;
       sample_next[SMP_DELIVERED +: 26]  = delivered_delta;
       sample_next[SMP_INTERVAL +: 20]   = interval;
+      sample_next[SMP_INTERVAL]         = interval[0] || interval_zero;
       sample_next[SMP_ACK_ELAPSED +: 20] = ack_elapsed;
       sample_next[SMP_LOST +: 13]       = lost_delta;
       sample_next[SMP_ROUND_LOST +: 13] = round_lost;
