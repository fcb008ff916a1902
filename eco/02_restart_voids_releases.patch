ECO 2 of the frozen RTL, applied after ECO 1: a DESPREAD with release that the op port accepts at or before
the edge at which a RESTART acts releases no fill, whatever its read meets (Zinnia-VRF interface, section Sample
halves). Applied by scripts/eco_rtl.sh.

--- a/rtl/zinnia_vrf.sv
+++ b/rtl/zinnia_vrf.sv
@@ -88,6 +88,7 @@
   logic [255:0]   beat_data;
   logic [1:0]     filled;
   logic [1:0]     emptied;
+  logic           release_accepted;
   logic [1:0]     released;
   logic           writer_half;
   logic [7:0]     writer_beat;
@@ -148,6 +149,7 @@
     .op_data     (op_data),
     .filled      (filled),
     .emptied     (emptied),
+    .release_accepted (release_accepted),
     .head_valid  (head_valid),
     .head        (head)
   );
@@ -239,6 +241,7 @@
     .r2_read_mask    (r2_read_mask),
     .release_read    (release_read),
     .release_half    (release_half),
+    .release_accepted (release_accepted),
     .beat_valid      (beat_valid),
     .beat_bank       (beat_bank),
     .beat_row        (beat_row),
--- a/rtl/zvrf_op_port.sv
+++ b/rtl/zvrf_op_port.sv
@@ -9,6 +9,7 @@
   input  logic [63:0] op_data,
   input  logic [1:0]  filled,
   input  logic [1:0]  emptied,
+  output logic        release_accepted,
   output logic        head_valid,
   output logic [63:0] head
 );
@@ -50,6 +51,7 @@
   // then still lies ahead, until the writer empties the half again (beat 0 or RESTART)
   assign release_taken = (accept & op_data[36] & (op_data[63:60] == 4'd1)) ? (op_data[48] ? 2'b10 : 2'b01) : 2'b00;
   assign spent_next = release_taken | (spent & ~emptied);
+  assign release_accepted = |release_taken;
 
   // wait_next of a despread or gather closes the port until its half holds a fill that no op taken
   // so far, the waiting op included, has released
--- a/rtl/zvrf_sample_in.sv
+++ b/rtl/zvrf_sample_in.sv
@@ -15,6 +15,7 @@
   input  logic [7:0]   r2_read_mask,
   input  logic         release_read,
   input  logic         release_half,
+  input  logic         release_accepted,
   output logic         beat_valid,
   output logic [2:0]   beat_bank,
   output logic [5:0]   beat_row,
@@ -54,6 +55,11 @@
   logic [1:0]   opened;
   logic [1:0]   filled_next;
   logic [1:0]   released_next;
+  logic [2:0]   releases_ahead;
+  logic [2:0]   releases_ahead_next;
+  logic [2:0]   releases_void;
+  logic [2:0]   releases_void_next;
+  logic         release_counts;
   logic         fill_pending;
   logic         fill_half;
   logic         head_clk;
@@ -129,7 +135,14 @@
   assign opened = (accept & ~restart & (writer_beat == 8'd0)) ? (writer_half ? 2'b10 : 2'b01) : 2'b00;
   assign emptied = restart ? 2'b11 : opened;
   assign filled_next = restart ? 2'b00 : (~opened & (filled | ((fill_pending ? 2'b01 : 2'b00) << fill_half)));
-  assign released_next = restart ? 2'b11 : (~opened & (released | ((release_read ? 2'b01 : 2'b00) << release_half)));
+  assign released_next = restart ? 2'b11 : (~opened & (released | ((release_counts ? 2'b01 : 2'b00) << release_half)));
+
+  // releases accepted at the op port whose reads lie ahead (at most four: skid, head, r1, r2). Those accepted
+  // at or before the edge at which a RESTART acts release no fill: the RESTART marks them void, and the
+  // reads, which come in op order, use up the void ones first
+  assign releases_ahead_next = releases_ahead + {2'd0, release_accepted} - {2'd0, release_read};
+  assign releases_void_next = restart ? releases_ahead_next : (releases_void - {2'd0, release_read & (releases_void != 3'd0)});
+  assign release_counts = release_read & (releases_void == 3'd0);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -140,6 +153,8 @@
       writer_beat <= 8'd0;
       filled <= 2'b00;
       released <= 2'b11;
+      releases_ahead <= 3'd0;
+      releases_void <= 3'd0;
       fill_pending <= 1'b0;
     end else begin
       ready <= ~second_valid_next & ~((beat_next == 8'd0) & ~released_next[half_next]);
@@ -149,6 +164,8 @@
       writer_beat <= beat_next;
       filled <= filled_next;
       released <= released_next;
+      releases_ahead <= releases_ahead_next;
+      releases_void <= releases_void_next;
       fill_pending <= dispatch & head_last;
     end
   end
