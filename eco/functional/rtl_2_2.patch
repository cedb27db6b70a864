--- a/rtl/lu_sequencer.sv
+++ b/rtl/lu_sequencer.sv
@@ -375,6 +375,9 @@
 
   // Panel words alternate between the two read registers of every lane, and
   // a word is read as soon as its register is free, three cycles ahead of use.
+  // A register is free in the cycle that takes its last beat, because the
+  // next word lands three edges later. The read state is set up at the panel
+  // start, so the first word is read in the cycle that begins the unload.
   logic [6:0] beats_per_column;
   logic [4:0] words_per_column;
   logic [3:0] beat_column;
@@ -386,6 +389,7 @@
   logic [8:0] reads_left;
   logic       read_go;
   logic [1:0] buffer_busy;
+  logic [1:0] buffer_free;
   logic [1:0] buffer_full;
   logic [1:0] buffer_count     [2];
   logic       read_buffer;
@@ -398,7 +402,7 @@
   assign beat_accept      = beat_valid && beat_ready;
   assign word_end         = beat_slot[1:0] == 2'd3 || 7'(beat_slot) + 7'd1 == beats_per_column;
   assign unload_done      = beat_accept && beat_kind == BEAT_TRAILER1;
-  assign read_go          = phase == UNLOAD && reads_left != 9'd0 && !buffer_busy[read_buffer];
+  assign read_go          = (phase == UNLOAD || unload_begin) && reads_left != 9'd0 && buffer_free[read_buffer];
 
   lu_clock_gate u_gate_unload (
     .clk         (clk),
@@ -444,13 +448,13 @@
 
   lu_clock_gate u_gate_read (
     .clk         (clk),
-    .enable      (read_go || unload_begin || reset),
+    .enable      (read_go || panel_start || reset),
     .test_enable (scan_en),
     .gated_clock (read_clock)
   );
 
   always_ff @(posedge read_clock) begin
-    if (reset || unload_begin) begin
+    if (reset || panel_start) begin
       read_column <= 4'd0;
       read_word   <= 4'd0;
       reads_left  <= 9'(width) * 9'(words_per_column);
@@ -479,13 +483,17 @@
 
   // Read data reaches the lane registers three cycles after the command
   for (genvar b = 0; b < 2; b++) begin : g_buffer
+    assign buffer_free[b] = !buffer_busy[b] ||
+                            (beat_accept && beat_kind == BEAT_DATA && word_end && unload_select == 1'(b));
+
     always_ff @(posedge clk) begin
-      if (reset || phase != UNLOAD) begin
+      if (reset || (phase != UNLOAD && !unload_begin)) begin
         buffer_busy[b]  <= 1'b0;
         buffer_full[b]  <= 1'b0;
         buffer_count[b] <= 2'd0;
       end else if (read_go && read_buffer == 1'(b)) begin
         buffer_busy[b]  <= 1'b1;
+        buffer_full[b]  <= 1'b0;
         buffer_count[b] <= 2'd3;
       end else if (beat_accept && beat_kind == BEAT_DATA && word_end && unload_select == 1'(b)) begin
         buffer_busy[b] <= 1'b0;
