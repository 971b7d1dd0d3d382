--- a/rtl/drs.sv
+++ b/rtl/drs.sv
@@ -293,6 +293,7 @@
   logic [3:0]   range_corrected;
   logic [3:0]   range_uncorrectable;
   logic         range_any;
+  logic [3:0]   range_uncorrectable_next;
   logic [113:0] range_newest;
 
   drs_reduction #(
@@ -316,6 +317,7 @@
     .out_mismatched     (range_mismatched),
     .out_corrected      (range_corrected),
     .out_uncorrectable  (range_uncorrectable),
+    .next_uncorrectable (range_uncorrectable_next),
     .out_any            (range_any),
     .out_newest         (range_newest),
     .out_sideband       (range_sideband)
@@ -353,6 +355,7 @@
     .range_mismatched    (range_mismatched),
     .range_corrected     (range_corrected),
     .range_uncorrectable (range_uncorrectable),
+    .range_uncorrectable_next (range_uncorrectable_next),
     .range_any           (range_any),
     .range_newest        (range_newest),
     .record_valid        (record_valid),
--- a/rtl/drs_reduction.sv
+++ b/rtl/drs_reduction.sv
@@ -24,6 +24,7 @@
   output logic [11:0]          out_mismatched,
   output logic [3:0]           out_corrected,
   output logic [3:0]           out_uncorrectable,
+  output logic [3:0]           next_uncorrectable,
   output logic                 out_any,
   output logic [113:0]         out_newest,
   output logic [SIDEBAND-1:0]  out_sideband
@@ -240,13 +241,18 @@
     .gated_clk   (newest_clk)
   );
 
+  // The count that the output register holds after the next edge, for a
+  // register ahead of the sample arithmetic
+  assign next_uncorrectable = !pair_valid         ? out_uncorrectable
+                            : uncorrectable_sum[4] ? 4'd15 : uncorrectable_sum[3:0];
+
   always_ff @(posedge total_clk) begin
     if (pair_valid) begin
       out_bytes         <= carry_bytes + 26'(cycle_bytes);
       out_retired       <= carry_retired + 12'(cycle_retired);
       out_mismatched    <= carry_mismatched + 12'(cycle_mismatched);
       out_corrected     <= corrected_sum[4] ? 4'd15 : corrected_sum[3:0];
-      out_uncorrectable <= uncorrectable_sum[4] ? 4'd15 : uncorrectable_sum[3:0];
+      out_uncorrectable <= next_uncorrectable;
       out_any           <= carry_any || cycle_any;
     end
   end
--- a/rtl/drs_sample_arith.sv
+++ b/rtl/drs_sample_arith.sv
@@ -23,6 +23,7 @@
   input  logic [11:0]       range_mismatched,
   input  logic [3:0]        range_corrected,
   input  logic [3:0]        range_uncorrectable,
+  input  logic [3:0]        range_uncorrectable_next,
   input  logic              range_any,
   input  logic [113:0]      range_newest,
 
@@ -207,8 +208,62 @@
 
   assign loss_count = s6_info[INFO_LOST +: 13];
 
+  // Release 1.6: the uncorrectable rows of a range on a valid segment count
+  // as lost packets, as a loss report of that many packets directly ahead of
+  // the range would. The figure is the sample's: slot reads, at most 15. The
+  // loss adder serves both. On a range's last walk cycle its operand is the
+  // figure, in place of the info field, which holds the dropped-item count
+  // there. The figure comes from the reduction 150 um west of the adder, so
+  // the operand and the range flag are registered one stage ahead, from the
+  // count that the reduction's output register takes at the same edge. The
+  // terms follow the gates of the metal-only change.
+  logic        s6_range_slot;
+  logic [12:0] s6_range_operand;
+  logic [12:0] s6_range_operand_held;
+  logic        range_loss;
+  logic        loss_in_round;
+  logic [12:0] loss_operand;
+  logic [12:0] lost_sum;
+
+  // The kit flops that hold the operand take some bits inverted, as marked.
+  localparam logic [12:0] OPERAND_HELD_INVERTED = 13'b1000011110101;
+
+  always_ff @(posedge clk) begin
+    s6_range_slot         <= s5_sample && s5_segment_valid;
+    s6_range_operand_held <= OPERAND_HELD_INVERTED
+                          ^ ((s5_sample && s5_segment_valid) ? {9'd0, range_uncorrectable_next} : s5_info[INFO_LOST +: 13]);
+  end
+
+  assign s6_range_operand = s6_range_operand_held ^ OPERAND_HELD_INVERTED;
+
+  assign range_loss    = s6_range_slot && (s6_range_operand[3:0] != 4'd0);
+  assign loss_in_round = state_loss_in_round || range_loss;
+  assign loss_operand  = s6_range_operand;
+  assign lost_sum      = state_lost + loss_operand;
+
+  // A round that starts with the range takes the new lost as round_lost.
+  // There lost_sum and the new lost word agree, and the gates take each bit
+  // from the adder's sums, or for bits 0, 10 and 12, which have no sum net
+  // of their own, from the lost select.
+  localparam logic [12:0] ROUND_FROM_SELECT = 13'b1010000000001;
+
+  logic [12:0] lost_next;
+  logic [12:0] round_lost_next;
+
+  always_comb begin
+    if (s6_range_slot || (s6_kind == KIND_LOSS))
+      lost_next = lost_sum;
+    else if (s6_kind == KIND_OPEN)
+      lost_next = 13'd0;
+    else
+      lost_next = state_lost;
+  end
+
+  assign round_lost_next = (lost_sum & ~ROUND_FROM_SELECT) | (lost_next & ROUND_FROM_SELECT);
+
   always_comb begin
     state_next = state;
+    state_next[CS_LOSS_IN_ROUND] = loss_in_round;
     case (s6_kind)
       KIND_RANGE: begin
         if (range_update) begin
@@ -219,7 +274,7 @@
         if (round_start) begin
           state_next[CS_NEXT_ROUND +: 26]     = delivered_sum;
           state_next[CS_ROUND_COUNT +: 8]     = state_round_count + 8'd1;
-          state_next[CS_ROUND_LOST +: 13]     = state_lost;
+          state_next[CS_ROUND_LOST +: 13]     = round_lost_next;
           state_next[CS_LOSS_IN_ROUND]        = 1'b0;
         end
       end
@@ -230,8 +285,8 @@
         end
       end
       KIND_LOSS: begin
-        state_next[CS_LOST +: 13]             = state_lost + loss_count;
-        state_next[CS_LOSS_IN_ROUND]          = state_loss_in_round || (loss_count != 13'd0);
+        state_next[CS_LOST +: 13]             = lost_sum;
+        state_next[CS_LOSS_IN_ROUND]          = loss_in_round || (loss_count != 13'd0);
       end
       KIND_OPEN: begin
         state_next                            = '0;
@@ -243,9 +298,10 @@
         state_next[CS_OPEN]                   = 1'b0;
       end
       default: begin
-        state_next = state;
       end
     endcase
+    if (s6_range_slot)
+      state_next[CS_LOST +: 13]               = lost_sum;
   end
 
   assign state_write = s6_valid && s6_write;
@@ -299,7 +355,7 @@
     s7_segment_valid  <= s6_segment_valid;
     s7_retire         <= range_update;
     s7_round_start    <= round_start;
-    s7_loss_round     <= state_loss_in_round;
+    s7_loss_round     <= loss_in_round;
     s7_old_round_lost <= state_round_lost;
     s7_newest         <= range_newest;
     s7_retired        <= range_retired;
