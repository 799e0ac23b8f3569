diff -ru a/pimc_lane.sv b/pimc_lane.sv
--- a/pimc_lane.sv
+++ b/pimc_lane.sv
@@ -84,6 +84,7 @@
   logic              floor_hit;
   logic              coef_sat;
   logic              weight_sat;
+  logic              output_clip;
 
   pimc_ring_node #(
     .M(M)
@@ -100,6 +101,7 @@
     .floor_hit     (floor_hit),
     .coef_sat      (coef_sat),
     .weight_sat    (weight_sat),
+    .output_clip   (output_clip),
     .nco_step      (nco_step),
     .gain          (gain),
     .lattice_ctrl  (late_lattice_ctrl),
@@ -266,6 +268,9 @@
     .clip       (clip)
   );
 
+  // A clipped sample sets the flag once, in the cycle it leaves.
+  assign output_clip = out_valid & clip;
+
   // Scan chains are stitched after synthesis.
   assign scan_out = 4'b0000;
 
diff -ru a/pimc_lane_out.sv b/pimc_lane_out.sv
--- a/pimc_lane_out.sv
+++ b/pimc_lane_out.sv
@@ -1,7 +1,6 @@
 // The output stage subtracts the estimate from the RX sample of its frame and saturates.
 // The RX sample waits in a four-entry FIFO, because y is ready 62 cycles after the frame starts
-// and four frames are in flight by then. Every register here is on the ungated clock, and a
-// later respin adds a flop on this leaf.
+// and four frames are in flight by then. Every register here is on the ungated clock.
 module pimc_lane_out (
   input  logic        clk,
   input  logic        rst_n,
@@ -67,8 +66,7 @@
   assign e_q = (d_q[18:15] == 4'b0000 || d_q[18:15] == 4'b1111) ? d_q[15:0] : {d_q[18], {15{~d_q[18]}}};
   assign clipped = (19'(e_i) != d_i) || (19'(e_q) != d_q);
 
-  // Output registers, which also serve as the lane's output pin registers. The clip flop keeps
-  // its name for the respin that reports it.
+  // Output registers, which also serve as the lane's output pin registers
   (* keep *) logic clip_q;
 
   always_ff @(posedge clk) begin
diff -ru a/pimc_lattice.sv b/pimc_lattice.sv
--- a/pimc_lattice.sv
+++ b/pimc_lattice.sv
@@ -173,12 +173,8 @@
     end
   end
 
-  // The 12 low bits of the update register have no load in this revision.
-  // They stay as flops so that a metal fix can round the truncate stage.
-  // verilator lint_off UNUSEDSIGNAL
   (* keep *) logic signed [34:0] update_i;
   (* keep *) logic signed [34:0] update_q;
-  // verilator lint_on UNUSEDSIGNAL
 
   pimc_lattice_cmul u_cmul (
     .clk,
@@ -225,8 +221,8 @@
   assign error_value = {apply_error(source_i, update_i[34:14]), apply_error(source_q, update_q[34:14])};
 
   // truncate stage
-  // Nothing but wire sits in front of it, so a later revision can OR the
-  // dropped bits into the LSB without touching the accumulate loop.
+  // The dropped bits are ORed into the kept LSB, so that small updates do
+  // not all round towards minus infinity.
   (* keep *) logic signed [22:0] truncate_i;
   (* keep *) logic signed [22:0] truncate_q;
 
@@ -235,8 +231,8 @@
       truncate_i <= '0;
       truncate_q <= '0;
     end else begin
-      truncate_i <= update_i[34:12];
-      truncate_q <= update_q[34:12];
+      truncate_i <= {update_i[34:13], update_i[12] | (|update_i[11:0])};
+      truncate_q <= {update_q[34:13], update_q[12] | (|update_q[11:0])};
     end
   end
 
diff -ru a/pimc_ring_node.sv b/pimc_ring_node.sv
--- a/pimc_ring_node.sv
+++ b/pimc_ring_node.sv
@@ -23,6 +23,7 @@
   input  logic              floor_hit,
   input  logic              coef_sat,
   input  logic              weight_sat,
+  input  logic              output_clip,
 
   // in effect for the frame from the cycle after frame_valid, for 16 cycles
   output logic [15:0]       nco_step,
@@ -230,23 +231,18 @@
 
   // Sticky flags. A flag set in the cycle of a status word is reported by that word and stays
   // set for the next one.
-  logic [2:0] sticky;
-  logic [2:0] flag_events;
-  logic       clip_flag;
+  logic [3:0] sticky;
+  logic [3:0] flag_events;
   logic [3:0] status;
 
-  (* keep *) TIELOx1_ASAP7_75t_L u_clip_flag_tie (
-    .L(clip_flag)
-  );
-
-  assign flag_events = {weight_sat, coef_sat, floor_hit};
-  assign status = {clip_flag, sticky | flag_events};
+  assign flag_events = {output_clip, weight_sat, coef_sat, floor_hit};
+  assign status = sticky | flag_events;
 
   always_ff @(posedge clk) begin
     if (!local_rst_n) begin
       sticky <= '0;
     end else begin
-      sticky <= (status_word ? 3'b000 : sticky) | flag_events;
+      sticky <= (status_word ? 4'b0000 : sticky) | flag_events;
     end
   end
 
