ECO 1 of the frozen RTL: a wait_next passes only on a fill that no op taken before it, nor the waiting op
itself, has released (Zinnia-VRF interface, section Sample halves). Applied by scripts/eco_rtl.sh.

--- a/rtl/zinnia_vrf.sv
+++ b/rtl/zinnia_vrf.sv
@@ -87,6 +87,7 @@
   logic [5:0]     beat_row;
   logic [255:0]   beat_data;
   logic [1:0]     filled;
+  logic [1:0]     emptied;
   logic [1:0]     released;
   logic           writer_half;
   logic [7:0]     writer_beat;
@@ -146,6 +147,7 @@
     .op_ready    (op_ready),
     .op_data     (op_data),
     .filled      (filled),
+    .emptied     (emptied),
     .head_valid  (head_valid),
     .head        (head)
   );
@@ -242,6 +244,7 @@
     .beat_row        (beat_row),
     .beat_data       (beat_data),
     .filled          (filled),
+    .emptied         (emptied),
     .released        (released),
     .writer_half     (writer_half),
     .writer_beat     (writer_beat)
--- a/rtl/zvrf_op_port.sv
+++ b/rtl/zvrf_op_port.sv
@@ -8,6 +8,7 @@
   output logic        op_ready,
   input  logic [63:0] op_data,
   input  logic [1:0]  filled,
+  input  logic [1:0]  emptied,
   output logic        head_valid,
   output logic [63:0] head
 );
@@ -25,6 +26,10 @@
   logic        head_valid_next;
   logic        skid_valid_next;
   logic        waits;
+  logic [1:0]  release_taken;
+  logic [1:0]  spent;
+  logic [1:0]  spent_next;
+  logic [1:0]  fresh;
   logic        wait_start;
   logic        waiting_next;
   logic        head_clk;
@@ -41,10 +46,17 @@
   assign head_valid_next = head_from_skid | head_from_input | (head_valid & ~advance);
   assign skid_valid_next = skid_from_input | (skid_valid & ~advance);
 
-  // wait_next of a despread or gather closes the port until its half is filled
+  // a fill is spent from the edge that takes a despread with release for its half, whose read
+  // then still lies ahead, until the writer empties the half again (beat 0 or RESTART)
+  assign release_taken = (accept & op_data[36] & (op_data[63:60] == 4'd1)) ? (op_data[48] ? 2'b10 : 2'b01) : 2'b00;
+  assign spent_next = release_taken | (spent & ~emptied);
+
+  // wait_next of a despread or gather closes the port until its half holds a fill that no op taken
+  // so far, the waiting op included, has released
+  assign fresh = filled & ~spent & ~release_taken;
   assign waits = op_data[35] & ((op_data[63:60] == 4'd1) | (op_data[63:60] == 4'd2));
-  assign wait_start = accept & waits & ~filled[op_data[34]];
-  assign waiting_next = wait_start | (waiting & ~filled[wait_half]);
+  assign wait_start = accept & waits & ~fresh[op_data[34]];
+  assign waiting_next = wait_start | (waiting & ~fresh[wait_half]);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -52,11 +64,13 @@
       head_valid <= 1'b0;
       skid_valid <= 1'b0;
       waiting <= 1'b0;
+      spent <= 2'b00;
     end else begin
       ready <= ~skid_valid_next & ~waiting_next;
       head_valid <= head_valid_next;
       skid_valid <= skid_valid_next;
       waiting <= waiting_next;
+      spent <= spent_next;
     end
   end
 
--- a/rtl/zvrf_sample_in.sv
+++ b/rtl/zvrf_sample_in.sv
@@ -20,6 +20,7 @@
   output logic [5:0]   beat_row,
   output logic [255:0] beat_data,
   output logic [1:0]   filled,
+  output logic [1:0]   emptied,
   output logic [1:0]   released,
   output logic         writer_half,
   output logic [7:0]   writer_beat
@@ -126,6 +127,7 @@
   // halves
   // beat 0 empties its half and wins over a release read at the same edge
   assign opened = (accept & ~restart & (writer_beat == 8'd0)) ? (writer_half ? 2'b10 : 2'b01) : 2'b00;
+  assign emptied = restart ? 2'b11 : opened;
   assign filled_next = restart ? 2'b00 : (~opened & (filled | ((fill_pending ? 2'b01 : 2'b00) << fill_half)));
   assign released_next = restart ? 2'b11 : (~opened & (released | ((release_read ? 2'b01 : 2'b00) << release_half)));
 
