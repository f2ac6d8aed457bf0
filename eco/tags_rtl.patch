# ============================================================================
# tags_rtl.patch   Record tags in result beat 2, RTL change
# ============================================================================

diff -ru a/rtl/host_interface.sv b/rtl/host_interface.sv
--- a/rtl/host_interface.sv
+++ b/rtl/host_interface.sv
@@ -34,6 +34,7 @@
   output logic [7:0]   start_first,
   output logic [5:0]   start_count,
   output logic [10:0]  start_fields,
+  output logic [4:0]   start_tag,
   output logic [79:0]  start_ring,
   input  logic         start_take
 );
@@ -158,6 +159,7 @@
       start_first  <= beat_data[23:16];
       start_count  <= beat_data[29:24];
       start_fields <= beat_data[42:32];
+      start_tag    <= beat_data[52:48];
       start_ring   <= beat_ring;
     end
   end
diff -ru a/rtl/ithaca_fpa.sv b/rtl/ithaca_fpa.sv
--- a/rtl/ithaca_fpa.sv
+++ b/rtl/ithaca_fpa.sv
@@ -120,6 +120,7 @@
   logic [7:0]   start_first;
   logic [5:0]   start_count;
   logic [10:0]  start_fields;
+  logic [4:0]   start_tag;
   logic [79:0]  start_ring;
   logic         start_take;
 
@@ -145,6 +146,7 @@
     .start_first  (start_first),
     .start_count  (start_count),
     .start_fields (start_fields),
+    .start_tag    (start_tag),
     .start_ring   (start_ring),
     .start_take   (start_take)
   );
@@ -245,6 +247,7 @@
   logic         field_waiting;
   logic         drain_start;
   logic [5:0]   drain_count;
+  logic [4:0]   drain_tag;
   logic         root_drain;
   logic [2:0]   bus_op;
   logic [3:0]   bus_tile;
@@ -266,6 +269,7 @@
     .start_first     (start_first),
     .start_count     (start_count),
     .start_fields    (start_fields),
+    .start_tag       (start_tag),
     .start_ring      (start_ring),
     .start_take      (start_take),
     .read_list       (pass_list),
@@ -290,6 +294,7 @@
     .field_waiting   (field_waiting),
     .drain_start     (drain_start),
     .drain_count     (drain_count),
+    .drain_tag       (drain_tag),
     .bus_op          (bus_op),
     .bus_tile        (bus_tile),
     .bus_slot        (bus_slot),
@@ -445,6 +450,7 @@
     .rst          (rst),
     .drain_start  (drain_start),
     .drain_count  (drain_count),
+    .drain_tag    (drain_tag),
     .chains_empty (chains_empty),
     .drain        (root_drain),
     .arm_data     (arm_data),
diff -ru a/rtl/result_hub.sv b/rtl/result_hub.sv
--- a/rtl/result_hub.sv
+++ b/rtl/result_hub.sv
@@ -11,6 +11,7 @@
   // Pass end
   input  logic         drain_start,
   input  logic [5:0]   drain_count,
+  input  logic [4:0]   drain_tag,
   output logic         chains_empty,
   output logic         drain,
 
@@ -39,7 +40,9 @@
   logic [3:0]   fill [2];
   logic [1:0]   pop;
   logic [5:0]   pass_count;
+  logic [4:0]   pass_tag;
   logic [5:0]   output_count;
+  logic [4:0]   output_tag;
   logic [5:0]   current_count;
   logic [4:0]   entry;
   logic [1:0]   beat;
@@ -49,6 +52,8 @@
   logic         load;
   logic         take;
   logic         first_beat;
+  logic [127:0] head_data;
+  logic [127:0] head_beat;
 
   // ==========================================================================
   // Drain issue
@@ -71,8 +76,10 @@
   end
 
   always_ff @(posedge clk) begin
-    if (drain_start)
+    if (drain_start) begin
       pass_count <= drain_count;
+      pass_tag   <= drain_tag;
+    end
   end
 
   assign chains_empty = (drains_left == '0);
@@ -161,10 +168,18 @@
   end
 
   always_ff @(posedge clk) begin
-    if (take && first_beat)
+    if (take && first_beat) begin
       output_count <= pass_count;
+      output_tag   <= pass_tag;
+    end
   end
 
+  // Record tag of beat 2
+  // The tag goes in ahead of the output registers' hold path, so a beat that
+  // waits for res_ready keeps its bits.
+  assign head_data = fifo_data[arm][read_pointer[arm]];
+  assign head_beat = (beat == 2'd2) ? {output_tag, entry, head_data[117:0]} : head_data;
+
   // Output registers at the pins
   always_ff @(posedge clk) begin
     if (rst)
@@ -177,7 +192,7 @@
 
   always_ff @(posedge clk) begin
     if (load)
-      res_data <= fifo_data[arm][read_pointer[arm]];
+      res_data <= head_beat;
   end
 
   // res_last is a control output, so it is known from reset on
diff -ru a/rtl/sequencer.sv b/rtl/sequencer.sv
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -16,6 +16,7 @@
   input  logic [7:0]   start_first,
   input  logic [5:0]   start_count,
   input  logic [10:0]  start_fields,
+  input  logic [4:0]   start_tag,
   input  logic [79:0]  start_ring,
   output logic         start_take,
 
@@ -46,6 +47,7 @@
   output logic         field_waiting,
   output logic         drain_start,
   output logic [5:0]   drain_count,
+  output logic [4:0]   drain_tag,
 
   // Operand bus root
   output logic [2:0]   bus_op,
@@ -82,6 +84,7 @@
   pass_state_t state;
   logic [5:0]  pass_count;
   logic [10:0] pass_fields;
+  logic [4:0]  pass_tag;
   logic        gated_clk;
   logic [5:0]  count_clamped;
   logic [10:0] fields_clamped;
@@ -149,6 +152,13 @@
     end
   end
 
+  // The tag's register runs on the free clock, like the result hub that
+  // reads it. A stalled cycle takes no start, so it never loads there.
+  always_ff @(posedge clk) begin
+    if (start_take)
+      pass_tag <= start_tag;
+  end
+
   // ==========================================================================
   // Predictor issue
   // ==========================================================================
@@ -238,6 +248,7 @@
   assign field_waiting = (state == WAIT);
   assign drain_start   = (state == FLUSH) && (flush_count == FLUSH_WORDS) && !stall;
   assign drain_count   = pass_count;
+  assign drain_tag     = pass_tag;
 
   // ==========================================================================
   // Operand bus
