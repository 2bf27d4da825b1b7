The derivative with 256x128 SRAM macros (release 1.8), stacked after
eco/last_error.patch, eco/drain_priority.patch, eco/clock_gating.patch and
eco/error_clear.patch. The packing buffer takes 4 macros a page, pair k
(lanes 2k and 2k + 1, bytes 16k to 16k + 15 of a row) in macro k, and the
length table 2 macros, window w in macro w[0] at row w[8:1]. Every write
carries a whole 128-bit word, with the pair's other bytes from the open row.
The wrapper gcr_sram_256x128 with its clock gate replaces gcr_sram_256x64,
and sim/fakeram_256x128.v is the new macro's simulation model. Ports,
registers and ID are release 1.7's. The plan is in the specification,
section 19.

--- a/rtl/gcr_page_assembler.sv
+++ b/rtl/gcr_page_assembler.sv
@@ -51,9 +51,9 @@
   // Fill decode
   // --------------------------------------------------------------------------
 
-  logic [7:0]   this_lane;
-  logic [7:0]   wrap_lane;
-  logic [7:0]   next_row_lane;
+  logic [3:0]   this_pair;
+  logic [3:0]   wrap_pair;
+  logic [3:0]   next_row_pair;
   logic         beat_bytes;
   logic         row_zero;
   logic         close_event;
@@ -61,17 +61,15 @@
   logic         other_buffer;
   logic [13:0]  fill_offset;
 
+  // Pair k of a row is bytes 16k to 16k + 15, lanes 2k and 2k + 1, in one
+  // 128-bit word of macro k.
   always_comb begin
-    for (int j = 0; j < 8; j++) begin
-      this_lane[j] = |fill_this_mask[8*j +: 8];
-      wrap_lane[j] = |fill_wrap_mask[8*j +: 8];
-    end
-    for (int j = 0; j < 8; j++) begin
-      if (j < 2)
-        next_row_lane[j] = |fill_wrap_mask[48 + 8*j +: 8];
-      else
-        next_row_lane[j] = 1'b0;
+    for (int k = 0; k < 4; k++) begin
+      this_pair[k] = |fill_this_mask[16*k +: 16];
+      wrap_pair[k] = |fill_wrap_mask[16*k +: 16];
     end
+    next_row_pair[0] = |fill_wrap_mask[63:48];
+    next_row_pair[3:1] = 3'b000;
   end
 
   assign beat_bytes   = fill_valid & ~fill_flush;
@@ -82,74 +80,79 @@
   assign fill_offset  = {fill_row, fill_column};
 
   // --------------------------------------------------------------------------
-  // Merge: lane words, open row, row 0 flops
+  // Merge: pair words, open row, row 0 flops
   // --------------------------------------------------------------------------
 
   logic [511:0] open_row;
   logic         pending_valid;
-  logic [2:0]   pending_lane;
+  logic [1:0]   pending_pair;
   logic         pending_buffer;
   logic [7:0]   pending_row;
 
-  logic [7:0]   lane_write;
-  logic [7:0]   lane_write_buffer;
-  logic [7:0]   lane_write_row [8];
-  logic [63:0]  lane_write_data [8];
+  logic [3:0]   pair_write;
+  logic [3:0]   pair_write_buffer;
+  logic [7:0]   pair_write_row [4];
+  logic [127:0] pair_write_data [4];
   logic         pending_covered;
   logic         pending_next;
-  logic [2:0]   pending_lane_next;
+  logic [1:0]   pending_pair_next;
 
-  // Lane words
-  always_comb begin
-    for (int j = 0; j < 8; j++) begin
-      lane_write[j]        = 1'b0;
-      lane_write_buffer[j] = own_buffer;
-      lane_write_row[j]    = fill_row;
-      for (int k = 0; k < 8; k++) begin
-        if (fill_this_mask[8*j + k])
-          lane_write_data[j][8*k +: 8] = fill_data[64*j + 8*k +: 8];
-        else if (this_lane[j] && !row_zero)
-          lane_write_data[j][8*k +: 8] = open_row[64*j + 8*k +: 8];
+  // Pair words. Every write carries the whole 128-bit word: a byte that the
+  // beat does not bring comes from the open row when the pair holds bytes
+  // of the beat's own row, else it is a byte that a later write of the same
+  // word brings before the drain reads it.
+  always_comb begin
+    for (int k = 0; k < 4; k++) begin
+      pair_write[k]        = 1'b0;
+      pair_write_buffer[k] = own_buffer;
+      pair_write_row[k]    = fill_row;
+      for (int n = 0; n < 16; n++) begin
+        if (fill_this_mask[16*k + n])
+          pair_write_data[k][8*n +: 8] = fill_data[128*k + 8*n +: 8];
+        else if (this_pair[k] && !row_zero)
+          pair_write_data[k][8*n +: 8] = open_row[128*k + 8*n +: 8];
         else
-          lane_write_data[j][8*k +: 8] = fill_data[64*j + 8*k +: 8];
+          pair_write_data[k][8*n +: 8] = fill_data[128*k + 8*n +: 8];
       end
       if (beat_bytes) begin
-        if (this_lane[j] && !row_zero) begin
-          lane_write[j] = 1'b1;
+        if (this_pair[k] && !row_zero) begin
+          pair_write[k] = 1'b1;
         end
-        else if (wrap_lane[j] && !fill_cross) begin
-          lane_write[j]     = 1'b1;
-          lane_write_row[j] = fill_row + 8'd1;
+        else if (wrap_pair[k] && !fill_cross) begin
+          pair_write[k]     = 1'b1;
+          pair_write_row[k] = fill_row + 8'd1;
         end
-        else if (fill_cross && next_row_lane[j]) begin
-          lane_write[j]        = 1'b1;
-          lane_write_buffer[j] = other_buffer;
-          lane_write_row[j]    = 8'd1;
-          lane_write_data[j]   = fill_data[384 + 64*j +: 64];
+        else if (fill_cross && next_row_pair[k]) begin
+          pair_write[k]        = 1'b1;
+          pair_write_buffer[k] = other_buffer;
+          pair_write_row[k]    = 8'd1;
+          pair_write_data[k]   = fill_data[384 +: 128];
         end
       end
     end
     if (pending_valid && !pending_covered) begin
-      lane_write[pending_lane]        = 1'b1;
-      lane_write_buffer[pending_lane] = pending_buffer;
-      lane_write_row[pending_lane]    = pending_row;
-      lane_write_data[pending_lane]   = open_row[64*pending_lane +: 64];
+      pair_write[pending_pair]        = 1'b1;
+      pair_write_buffer[pending_pair] = pending_buffer;
+      pair_write_row[pending_pair]    = pending_row;
+      pair_write_data[pending_pair]   = open_row[128*pending_pair +: 128];
     end
   end
 
-  assign pending_covered = beat_bytes & this_lane[pending_lane] & (own_buffer == pending_buffer) &
+  assign pending_covered = beat_bytes & this_pair[pending_pair] & (own_buffer == pending_buffer) &
                            (fill_row == pending_row);
 
-  // The lane that holds the row boundary writes row r now and its row r + 1
+  // The pair that holds the row boundary writes row r now and its row r + 1
   // word a cycle later, because a macro takes one address a cycle. The next
-  // beat of the unit rewrites that word anyway when it follows at once.
+  // beat of the unit rewrites that word anyway when it follows at once. A
+  // boundary at a lane edge inside a pair (columns 8, 24, 40 and 56) makes
+  // a boundary pair too.
   always_comb begin
     pending_next      = 1'b0;
-    pending_lane_next = 3'd0;
-    for (int j = 0; j < 8; j++) begin
-      if (beat_bytes && !fill_cross && !row_zero && this_lane[j] && wrap_lane[j]) begin
+    pending_pair_next = 2'd0;
+    for (int k = 0; k < 4; k++) begin
+      if (beat_bytes && !fill_cross && !row_zero && this_pair[k] && wrap_pair[k]) begin
         pending_next      = 1'b1;
-        pending_lane_next = 3'(j);
+        pending_pair_next = 2'(k);
       end
     end
   end
@@ -162,7 +165,7 @@
   end
 
   always_ff @(posedge clk) begin
-    pending_lane   <= pending_lane_next;
+    pending_pair   <= pending_pair_next;
     pending_buffer <= own_buffer;
     pending_row    <= fill_row + 8'd1;
   end
@@ -225,15 +228,15 @@
   end
 
   // Merge register. merge_busy[b] marks a write to page buffer b in any
-  // lane, so the drain and the idle flag need not gather the lane bits. It
-  // comes from the whole-beat masks, which give the same answer as the lane
+  // pair, so the drain and the idle flag need not gather the pair bits. It
+  // comes from the whole-beat masks, which give the same answer as the pair
   // writes in every reachable state: the deferred word never meets a beat
-  // write of its lane (pending_lane_free), and the lanes of the next page's
-  // row 1 take no byte of a crossing beat's own row.
-  logic [7:0]   merge_write;
-  logic [7:0]   merge_buffer;
-  logic [7:0]   merge_row [8];
-  logic [63:0]  merge_data [8];
+  // write of its pair at another row, and the pair of the next page's row 1
+  // takes no byte of a crossing beat's own row.
+  logic [3:0]   merge_write;
+  logic [3:0]   merge_buffer;
+  logic [7:0]   merge_row [4];
+  logic [127:0] merge_data [4];
   logic [1:0]   merge_busy;
   logic         own_write;
   logic         other_write;
@@ -245,11 +248,11 @@
 
   always_ff @(posedge clk) begin
     if (reset) begin
-      merge_write <= 8'd0;
+      merge_write <= 4'd0;
       merge_busy  <= 2'b00;
     end
     else begin
-      merge_write <= lane_write;
+      merge_write <= pair_write;
       for (int b = 0; b < 2; b++)
         merge_busy[b] <= (own_write & (own_buffer == 1'(b))) | (other_write & (other_buffer == 1'(b))) |
                          (pending_write & (pending_buffer == 1'(b)));
@@ -257,9 +260,9 @@
   end
 
   always_ff @(posedge clk) begin
-    merge_buffer <= lane_write_buffer;
-    merge_row    <= lane_write_row;
-    merge_data   <= lane_write_data;
+    merge_buffer <= pair_write_buffer;
+    merge_row    <= pair_write_row;
+    merge_data   <= pair_write_data;
   end
 
   // --------------------------------------------------------------------------
@@ -414,7 +417,7 @@
 
   // drain_select is a one-hot copy of drain_buffer for the issue decision.
   // The macro read of each page buffer is decided from flops alone, so that
-  // only the credit reaches the sixteen enables late.
+  // only the credit reaches the eight enables late.
   always_comb begin
     for (int b = 0; b < 2; b++)
       drain_read[b] = drain_select[b] & page_closed_flag[b] & ~merge_busy[b] & (drain_row != 8'd0);
@@ -478,25 +481,25 @@
   // Write register and macros
   // --------------------------------------------------------------------------
 
-  logic [7:0]  enable_a;
-  logic [7:0]  enable_b;
-  logic [7:0]  write_a;
-  logic [7:0]  write_b;
-  logic [7:0]  address_a [8];
-  logic [7:0]  address_b [8];
-  logic [63:0] write_word [8];
-  logic [63:0] read_a [8];
-  logic [63:0] read_b [8];
+  logic [3:0]   enable_a;
+  logic [3:0]   enable_b;
+  logic [3:0]   write_a;
+  logic [3:0]   write_b;
+  logic [7:0]   address_a [4];
+  logic [7:0]   address_b [4];
+  logic [127:0] write_word [4];
+  logic [127:0] read_a [4];
+  logic [127:0] read_b [4];
 
   always_ff @(posedge clk) begin
     if (reset) begin
-      enable_a <= 8'd0;
-      enable_b <= 8'd0;
-      write_a  <= 8'd0;
-      write_b  <= 8'd0;
+      enable_a <= 4'd0;
+      enable_b <= 4'd0;
+      write_a  <= 4'd0;
+      write_b  <= 4'd0;
     end
     else begin
-      for (int j = 0; j < 8; j++) begin
+      for (int j = 0; j < 4; j++) begin
         write_a[j]  <= merge_write[j] & ~merge_buffer[j];
         write_b[j]  <= merge_write[j] & merge_buffer[j];
         enable_a[j] <= (merge_write[j] & ~merge_buffer[j]) | (drain_read[0] & credit);
@@ -506,7 +509,7 @@
   end
 
   always_ff @(posedge clk) begin
-    for (int j = 0; j < 8; j++) begin
+    for (int j = 0; j < 4; j++) begin
       write_word[j] <= merge_data[j];
       if (merge_write[j] && !merge_buffer[j])
         address_a[j] <= merge_row[j];
@@ -519,8 +522,8 @@
     end
   end
 
-  for (genvar j = 0; j < 8; j++) begin : gen_lane
-    gcr_sram_256x64 u_buffer_a (
+  for (genvar j = 0; j < 4; j++) begin : gen_pair
+    gcr_sram_256x128 u_buffer_a (
       .clk          (clk),
       .test_enable  (scan_en),
       .chip_enable  (enable_a[j]),
@@ -530,7 +533,7 @@
       .read_data    (read_a[j])
     );
 
-    gcr_sram_256x64 u_buffer_b (
+    gcr_sram_256x128 u_buffer_b (
       .clk          (clk),
       .test_enable  (scan_en),
       .chip_enable  (enable_b[j]),
@@ -569,8 +572,8 @@
 
   always_comb begin
     for (int c = 0; c < 64; c++)
-      landing_data[8*c +: 8] = ({8{land_macro[0][c]}} & read_a[c / 8][8*(c % 8) +: 8]) |
-                               ({8{land_macro[1][c]}} & read_b[c / 8][8*(c % 8) +: 8]) |
+      landing_data[8*c +: 8] = ({8{land_macro[0][c]}} & read_a[c / 16][8*(c % 16) +: 8]) |
+                               ({8{land_macro[1][c]}} & read_b[c / 16][8*(c % 16) +: 8]) |
                                ({8{land_flops[0][c]}} & first_row[0][8*c +: 8]) |
                                ({8{land_flops[1][c]}} & first_row[1][8*c +: 8]);
   end
@@ -712,59 +715,60 @@
   // --------------------------------------------------------------------------
 
   // Expected writes, from the fill masks alone
-  logic [7:0]  due_write;
-  logic [7:0]  due_buffer;
-  logic [7:0]  due_row [8];
-  logic [63:0] due_data [8];
-  logic [7:0]  due_bytes [8];
-  logic [7:0]  late_write;
-  logic [7:0]  late_bytes [8];
+  logic [3:0]   due_write;
+  logic [3:0]   due_buffer;
+  logic [7:0]   due_row [4];
+  logic [127:0] due_data [4];
+  logic [15:0]  due_bytes [4];
+  logic [3:0]   late_write;
+  logic [15:0]  late_bytes [4];
 
   always_comb begin
-    for (int j = 0; j < 8; j++) begin
+    for (int j = 0; j < 4; j++) begin
       due_write[j]  = 1'b0;
       due_buffer[j] = own_buffer;
       due_row[j]    = fill_row;
-      due_data[j]   = fill_data[64*j +: 64];
-      due_bytes[j]  = fill_this_mask[8*j +: 8];
+      due_data[j]   = fill_data[128*j +: 128];
+      due_bytes[j]  = fill_this_mask[16*j +: 16];
       late_write[j] = 1'b0;
-      late_bytes[j] = fill_wrap_mask[8*j +: 8];
-      if (beat_bytes && this_lane[j] && !row_zero)
+      late_bytes[j] = fill_wrap_mask[16*j +: 16];
+      if (beat_bytes && this_pair[j] && !row_zero)
         due_write[j] = 1'b1;
-      if (beat_bytes && wrap_lane[j] && !fill_cross && (row_zero || !this_lane[j])) begin
+      if (beat_bytes && wrap_pair[j] && !fill_cross && (row_zero || !this_pair[j])) begin
         due_write[j] = 1'b1;
         due_row[j]   = fill_row + 8'd1;
-        due_bytes[j] = fill_wrap_mask[8*j +: 8];
+        due_bytes[j] = fill_wrap_mask[16*j +: 16];
       end
-      if (beat_bytes && wrap_lane[j] && this_lane[j] && !fill_cross && !row_zero)
+      if (beat_bytes && wrap_pair[j] && this_pair[j] && !fill_cross && !row_zero)
         late_write[j] = 1'b1;
-      if (beat_bytes && fill_cross && next_row_lane[j]) begin
+      if (beat_bytes && fill_cross && next_row_pair[j]) begin
         due_write[j]  = 1'b1;
         due_buffer[j] = other_buffer;
         due_row[j]    = 8'd1;
-        due_data[j]   = fill_data[384 + 64*j +: 64];
-        due_bytes[j]  = fill_wrap_mask[48 + 8*j +: 8];
+        due_data[j]   = fill_data[384 +: 128];
+        due_bytes[j]  = fill_wrap_mask[63:48];
       end
     end
   end
 
-  function automatic logic bytes_match(input logic [63:0] word, input logic [63:0] expected, input logic [7:0] select);
+  function automatic logic bytes_match(input logic [127:0] word, input logic [127:0] expected,
+                                       input logic [15:0] select);
     logic match;
     match = 1'b1;
-    for (int k = 0; k < 8; k++)
+    for (int k = 0; k < 16; k++)
       if (select[k] && word[8*k +: 8] != expected[8*k +: 8])
         match = 1'b0;
     return match;
   endfunction
 
-  for (genvar j = 0; j < 8; j++) begin : gen_write_check
+  for (genvar j = 0; j < 4; j++) begin : gen_write_check
     // Macro write by edge 5 after acceptance
-    lane_write_lands: assert property (@(posedge clk) disable iff (reset !== 1'b0)
+    pair_write_lands: assert property (@(posedge clk) disable iff (reset !== 1'b0)
       $past(due_write[j], 2) |->
         ($past(due_buffer[j], 2) ? (write_b[j] & (address_b[j] == $past(due_row[j], 2)))
                                  : (write_a[j] & (address_a[j] == $past(due_row[j], 2)))) &
         bytes_match(write_word[j], $past(due_data[j], 2), $past(due_bytes[j], 2)))
-      else $error("lane %0d write of an accepted beat is missing or wrong", j);
+      else $error("pair %0d write of an accepted beat is missing or wrong", j);
 
     // Boundary word by edge 6
     boundary_write_lands: assert property (@(posedge clk) disable iff (reset !== 1'b0)
@@ -772,7 +776,7 @@
         ($past(due_buffer[j], 3) ? (write_b[j] & (address_b[j] == $past(fill_row, 3) + 8'd1))
                                  : (write_a[j] & (address_a[j] == $past(fill_row, 3) + 8'd1))) &
         bytes_match(write_word[j], $past(due_data[j], 3), $past(late_bytes[j], 3)))
-      else $error("lane %0d boundary word of an accepted beat is missing or wrong", j);
+      else $error("pair %0d boundary word of an accepted beat is missing or wrong", j);
   end
 
   // Row 0 bytes by edge 3
@@ -793,23 +797,23 @@
       else $error("row 0 bytes of page buffer %0d are missing or wrong", b);
   end
 
-  // Lane, queue and page bookkeeping
+  // Pair, queue and page bookkeeping
   queue_room: assert property (@(posedge clk) disable iff (reset !== 1'b0)
     ~(read_valid & (kept_count == 2'd3)))
     else $error("drain read landed with the output queue full");
 
-  pending_lane_free: assert property (@(posedge clk) disable iff (reset !== 1'b0)
-    ~(pending_valid & ~pending_covered & beat_bytes & (this_lane[pending_lane] | wrap_lane[pending_lane] |
-      (fill_cross & next_row_lane[pending_lane]))))
-    else $error("deferred word meets another write of its lane");
+  pending_pair_free: assert property (@(posedge clk) disable iff (reset !== 1'b0)
+    ~(pending_valid & ~pending_covered & beat_bytes & (this_pair[pending_pair] | wrap_pair[pending_pair] |
+      (fill_cross & next_row_pair[pending_pair]))))
+    else $error("deferred word meets another write of its pair");
 
   read_meets_no_write: assert property (@(posedge clk) disable iff (reset !== 1'b0)
     ~(drain_read[0] & credit & |(merge_write & ~merge_buffer)) & ~(drain_read[1] & credit & |(merge_write & merge_buffer)))
     else $error("drain read and fill write of one page buffer in one cycle");
 
-  one_write_per_lane: assert property (@(posedge clk) disable iff (reset !== 1'b0)
-    ~(write_a & write_b) == 8'hFF)
-    else $error("one lane written in both pages");
+  one_write_per_pair: assert property (@(posedge clk) disable iff (reset !== 1'b0)
+    ~(write_a & write_b) == 4'hF)
+    else $error("one pair written in both pages");
 
   close_when_drained: assert property (@(posedge clk) disable iff (reset !== 1'b0)
     ~(close_now[0] & page_closed_flag[0]) & ~(close_now[1] & page_closed_flag[1]))
--- a/rtl/gcr_slot_planner.sv
+++ b/rtl/gcr_slot_planner.sv
@@ -116,34 +116,35 @@
   // Length table
   // --------------------------------------------------------------------------
 
-  // Window w sits in pair w[0] at row w[8:1]. Macro 2p holds slots 0 to 3 and
-  // macro 2p+1 slots 4 to 7. When the loader and the planner want the same
-  // pair, the planner reads and the loader waits a cycle.
+  // Window w sits in macro w[0] at row w[8:1], its eight lengths in one
+  // 128-bit word, so one row of both macros holds 16 lengths. When the
+  // loader and the planner want the same macro, the planner reads and the
+  // loader waits a cycle.
 
   logic [1:0]   read_select;
   logic [1:0]   write_select;
-  logic [1:0]   pair_enable;
-  logic [1:0]   pair_write;
-  logic [7:0]   pair_address [2];
+  logic [1:0]   macro_enable;
+  logic [1:0]   macro_write;
+  logic [7:0]   macro_address [2];
   logic [127:0] table_write_data;
-  logic [63:0]  table_read_data [4];
+  logic [127:0] table_read_data [2];
 
   assign read_select  = {read_issue & plan_pointer[0], read_issue & ~plan_pointer[0]};
   assign write_select = {load_drain & load_pointer[0], load_drain & ~load_pointer[0]};
 
   always_ff @(posedge clk) begin
     if (reset) begin
-      pair_enable <= 2'b00;
-      pair_write  <= 2'b00;
+      macro_enable <= 2'b00;
+      macro_write  <= 2'b00;
     end else begin
-      pair_enable <= read_select | write_select;
-      pair_write  <= write_select;
+      macro_enable <= read_select | write_select;
+      macro_write  <= write_select;
     end
   end
 
   always_ff @(posedge clk) begin
-    pair_address[0] <= read_select[0] ? plan_pointer[8:1] : load_pointer[8:1];
-    pair_address[1] <= read_select[1] ? plan_pointer[8:1] : load_pointer[8:1];
+    macro_address[0] <= read_select[0] ? plan_pointer[8:1] : load_pointer[8:1];
+    macro_address[1] <= read_select[1] ? plan_pointer[8:1] : load_pointer[8:1];
   end
 
   logic table_data_clk;
@@ -159,14 +160,14 @@
     table_write_data <= load_head;
   end
 
-  for (genvar m = 0; m < 4; m++) begin : g_table
-    gcr_sram_256x64 u_table (
+  for (genvar m = 0; m < 2; m++) begin : g_table
+    gcr_sram_256x128 u_table (
       .clk          (clk),
       .test_enable  (scan_en),
-      .chip_enable  (pair_enable[m/2]),
-      .write_enable (pair_write[m/2]),
-      .address      (pair_address[m/2]),
-      .write_data   (table_write_data[64*(m%2) +: 64]),
+      .chip_enable  (macro_enable[m]),
+      .write_enable (macro_write[m]),
+      .address      (macro_address[m]),
+      .write_data   (table_write_data),
       .read_data    (table_read_data[m])
     );
   end
@@ -277,7 +278,7 @@
   logic [7:0]   return_live;
   logic [7:0]   return_error;
 
-  assign table_window = return_pair ? {table_read_data[3], table_read_data[2]} : {table_read_data[1], table_read_data[0]};
+  assign table_window = return_pair ? table_read_data[1] : table_read_data[0];
   assign return_large = unit_size_table[return_tag];
   assign return_limit = return_large ? LARGE_UNIT[14:0] : SMALL_UNIT[14:0];
 
--- /dev/null
+++ b/rtl/gcr_sram_256x128.sv
@@ -0,0 +1,40 @@
+// ============================================================================
+// gcr_sram_256x128.sv
+// Wrapper for the 256x128 single-port SRAM macro, clocked
+// through a clock gate on its chip enable
+// ============================================================================
+
+module gcr_sram_256x128 (
+  input  logic         clk,
+  input  logic         test_enable,
+  input  logic         chip_enable,
+  input  logic         write_enable,
+  input  logic [7:0]   address,
+  input  logic [127:0] write_data,
+  output logic [127:0] read_data
+);
+
+  // The macro is clocked only in the cycles whose edge it acts on: its chip
+  // enable is a register, and the gate takes it while the clock is low, so
+  // the gated edge comes exactly when chip_enable is high. On the others the
+  // macro would do nothing and its read data holds either way. In scan shift
+  // test_enable clocks it at every edge, as the ungated clock did.
+  logic macro_clk;
+
+  gcr_clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (chip_enable),
+    .test_enable (test_enable),
+    .gated_clk   (macro_clk)
+  );
+
+  fakeram_256x128 u_macro (
+    .clk     (macro_clk),
+    .ce_in   (chip_enable),
+    .we_in   (write_enable),
+    .addr_in (address),
+    .wd_in   (write_data),
+    .rd_out  (read_data)
+  );
+
+endmodule
--- a/rtl/gcr_sram_256x64.sv
+++ /dev/null
@@ -1,40 +0,0 @@
-// ============================================================================
-// gcr_sram_256x64.sv
-// Wrapper for the 256x64 single-port SRAM macro, clocked
-// through a clock gate on its chip enable
-// ============================================================================
-
-module gcr_sram_256x64 (
-  input  logic        clk,
-  input  logic        test_enable,
-  input  logic        chip_enable,
-  input  logic        write_enable,
-  input  logic [7:0]  address,
-  input  logic [63:0] write_data,
-  output logic [63:0] read_data
-);
-
-  // The macro is clocked only in the cycles whose edge it acts on: its chip
-  // enable is a register, and the gate takes it while the clock is low, so
-  // the gated edge comes exactly when chip_enable is high. On the others the
-  // macro would do nothing and its read data holds either way. In scan shift
-  // test_enable clocks it at every edge, as the ungated clock did.
-  logic macro_clk;
-
-  gcr_clock_gate u_clock_gate (
-    .clk         (clk),
-    .enable      (chip_enable),
-    .test_enable (test_enable),
-    .gated_clk   (macro_clk)
-  );
-
-  fakeram_256x64 u_macro (
-    .clk     (macro_clk),
-    .ce_in   (chip_enable),
-    .we_in   (write_enable),
-    .addr_in (address),
-    .wd_in   (write_data),
-    .rd_out  (read_data)
-  );
-
-endmodule
--- /dev/null
+++ b/sim/fakeram_256x128.v
@@ -0,0 +1,26 @@
+// ============================================================================
+// fakeram_256x128.v
+// Simulation model of the 256x128 SRAM macro
+// ============================================================================
+
+module fakeram_256x128 (
+  input  wire         clk,
+  input  wire         ce_in,
+  input  wire         we_in,
+  input  wire [7:0]   addr_in,
+  input  wire [127:0] wd_in,
+  output reg  [127:0] rd_out
+);
+
+  reg [127:0] memory [0:255];
+
+  // A write cycle also reads, so rd_out shows the word as it was before the write.
+  always @(posedge clk) begin
+    if (ce_in) begin
+      rd_out <= memory[addr_in];
+      if (we_in)
+        memory[addr_in] <= wd_in;
+    end
+  end
+
+endmodule
