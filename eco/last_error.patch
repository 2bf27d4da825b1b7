LAST_ERROR register of release 1.1: RTL, reference model and testbench.
make applies it with patch -p1 to a copy of rtl/, model/ and tb/ under
build/last_error/src.

--- a/model/gcr_model_pkg.sv
+++ b/model/gcr_model_pkg.sv
@@ -115,6 +115,11 @@
     return {length_error, crc_error, parity, length, page, offset, slot};
   endfunction
 
+  // LAST_ERROR after an errored update
+  function automatic logic [31:0] last_error_word(logic [63:0] update);
+    return {1'b1, 16'd0, update[61], update[63], update[62], update[11:0]};
+  endfunction
+
   // ---------------------------------------------------------------------------
   // Packer model
   // ---------------------------------------------------------------------------
@@ -129,6 +134,7 @@
     int unsigned  units_moved;
     int unsigned  crc_errors;
     int unsigned  length_errors;
+    logic [31:0]  last_error;
 
     crc32_engine  crc;
     int unsigned  space;
@@ -160,6 +166,7 @@
       units_moved = 0;
       crc_errors = 0;
       length_errors = 0;
+      last_error = '0;
       space = PayloadBytes;
       page = '0;
       live_segments = 0;
@@ -282,6 +289,8 @@
       units_moved++;
       crc_errors += crc_error;
       length_errors += length_error;
+      if (crc_error || length_error)
+        last_error = last_error_word(updates[$]);
       unit_count++;
       if (first_offset == 32'hFFFF)
         first_offset = offset;
--- a/rtl/gcr_map_queue.sv
+++ b/rtl/gcr_map_queue.sv
@@ -24,7 +24,9 @@
   output logic        empty,
   output logic        update_sent,
   output logic        update_crc_error,
-  output logic        update_length_error
+  output logic        update_length_error,
+  output logic [11:0] update_slot,
+  output logic        update_parity
 );
 
   localparam logic [2:0] PREFETCH_SLOTS = 3'd5;
@@ -332,4 +334,11 @@
     end
   end
 
+  // The word leaves out_data at the edge that sends it, so the slot and
+  // parity of an errored update are held for the registers one cycle longer.
+  always_ff @(posedge clk) begin
+    update_slot   <= out_data[11:0];
+    update_parity <= out_data[61];
+  end
+
 endmodule
--- a/rtl/gcr_packer.sv
+++ b/rtl/gcr_packer.sv
@@ -390,6 +390,8 @@
   logic update_sent;
   logic update_crc_error;
   logic update_length_error;
+  logic [11:0] update_slot;
+  logic update_parity;
 
   gcr_map_queue u_queue (
     .clk                  (clk),
@@ -408,7 +410,9 @@
     .empty                (queue_empty),
     .update_sent          (update_sent),
     .update_crc_error     (update_crc_error),
-    .update_length_error  (update_length_error)
+    .update_length_error  (update_length_error),
+    .update_slot          (update_slot),
+    .update_parity        (update_parity)
   );
 
   // --------------------------------------------------------------------------
@@ -453,7 +457,9 @@
     .page_closed         (page_closed),
     .update_sent         (update_sent),
     .update_crc_error    (update_crc_error),
-    .update_length_error (update_length_error)
+    .update_length_error (update_length_error),
+    .update_slot         (update_slot),
+    .update_parity       (update_parity)
   );
 
 endmodule
--- a/rtl/gcr_registers.sv
+++ b/rtl/gcr_registers.sv
@@ -44,7 +44,9 @@
   input  logic        page_closed,
   input  logic        update_sent,
   input  logic        update_crc_error,
-  input  logic        update_length_error
+  input  logic        update_length_error,
+  input  logic [11:0] update_slot,
+  input  logic        update_parity
 );
 
   localparam logic [31:0] BLOCK_ID = 32'h4743_5201;
@@ -64,6 +66,7 @@
   localparam logic [9:0] CRC_ERRORS_WORD    = 10'h00B;
   localparam logic [9:0] LENGTH_ERRORS_WORD = 10'h00C;
   localparam logic [9:0] OPEN_PAGE_WORD     = 10'h00D;
+  localparam logic [9:0] LAST_ERROR_WORD    = 10'h00E;
 
   // --------------------------------------------------------------------------
   // Core-domain counters
@@ -98,6 +101,23 @@
   end
 
   // --------------------------------------------------------------------------
+  // Last update with an error
+  // --------------------------------------------------------------------------
+
+  logic [14:0] last_error;
+  logic        last_error_valid;
+
+  always_ff @(posedge clk) begin
+    if (core_reset) begin
+      last_error       <= 15'd0;
+      last_error_valid <= 1'b0;
+    end else if (update_crc_error | update_length_error) begin
+      last_error       <= {update_parity, update_length_error, update_crc_error, update_slot};
+      last_error_valid <= 1'b1;
+    end
+  end
+
+  // --------------------------------------------------------------------------
   // Write channel
   // --------------------------------------------------------------------------
 
@@ -282,6 +302,7 @@
       CRC_ERRORS_WORD:    read_value = core_reset ? 32'd0 : {count_high[3], count_low[3]};
       LENGTH_ERRORS_WORD: read_value = core_reset ? 32'd0 : {count_high[4], count_low[4]};
       OPEN_PAGE_WORD:     read_value = core_reset ? 32'd0 : {12'd0, open_page};
+      LAST_ERROR_WORD:    read_value = core_reset ? 32'd0 : {last_error_valid, 16'd0, last_error};
       default:            read_value = 32'd0;
     endcase
   end
--- a/tb/gcr_packer_tb.sv
+++ b/tb/gcr_packer_tb.sv
@@ -153,6 +153,7 @@
   localparam logic [11:0] RegCrcErrors    = 12'h02C;
   localparam logic [11:0] RegLengthErrors = 12'h030;
   localparam logic [11:0] RegOpenPage     = 12'h034;
+  localparam logic [11:0] RegLastError    = 12'h038;
 
   localparam logic [31:0] IdValue         = 32'h4743_5201;
   localparam logic [31:0] CommandStart    = 32'h1;
@@ -307,6 +308,62 @@
   end
 
   // ---------------------------------------------------------------------------
+  // Page-end stalls
+  // ---------------------------------------------------------------------------
+
+  // While end_stalls_on is set, dst_tready is held low for EndHoldCycles
+  // cycles of dst_tvalid with beat 253 or 254 (by turns, page after page)
+  // waiting, so the output queue holds the page end through a stall. A page
+  // counts only if the whole hold was seen and the beats after it came back
+  // to back up to tlast. The ready driver counts the beats itself, because
+  // the monitor updates dst_beat at the same edge.
+  localparam int EndHoldCycles = 8;
+
+  bit          end_stalls_on = 0;
+  int unsigned end_beat = 0;
+  int unsigned end_target = PageBeats - 3;
+  int unsigned end_hold_left = 0;
+  bit          end_aimed = 0;
+  bit          end_gapless = 0;
+  int unsigned end_placed [2] = '{0, 0};
+
+  function automatic bit page_end_hold();
+    if (core_held || !core_judged) begin
+      end_beat = 0;
+      end_hold_left = 0;
+      end_aimed = 0;
+      return 0;
+    end
+
+    if (end_aimed && dst_tvalid && !dst_tready && end_hold_left > 0)
+      end_hold_left--;
+    else if (end_aimed && end_hold_left == 0 && dst_tready && !dst_tvalid)
+      end_gapless = 0;
+
+    if (dst_tvalid && dst_tready) begin
+      if (end_aimed && dst_tlast !== (end_beat == PageBeats - 1))
+        fail($sformatf("page-end stall at beat %0d: beat %0d taken with dst_tlast %b",
+                       end_target, end_beat, dst_tlast));
+      end_beat = (end_beat + 1) % PageBeats;
+
+      // page end, count it and pick the next target
+      if (end_beat == 0) begin
+        if (end_aimed && end_hold_left == 0 && end_gapless)
+          end_placed[end_target - (PageBeats - 3)]++;
+        end_aimed = 0;
+        end_target = (end_target == PageBeats - 3) ? PageBeats - 2 : PageBeats - 3;
+      end
+
+      if (end_stalls_on && end_beat == end_target) begin
+        end_aimed = 1;
+        end_gapless = 1;
+        end_hold_left = EndHoldCycles;
+      end
+    end
+    return end_aimed && end_hold_left > 0;
+  endfunction
+
+  // ---------------------------------------------------------------------------
   // Destination and mapping ready
   // ---------------------------------------------------------------------------
 
@@ -316,8 +373,10 @@
   bit          map_hold = 0;
 
   always @(posedge clk) begin
-    dst_tready <= core_offer || (!dst_hold && !chance(dst_stall));
-    map_ready <= core_offer || (!map_hold && !chance(map_stall));
+    bit end_hold;
+    end_hold = page_end_hold();
+    dst_tready <= core_offer || (!dst_hold && !chance(dst_stall) && !end_hold);
+    map_ready <= core_offer || (!map_hold && !chance(map_stall) && !error_holding());
   end
 
   // ---------------------------------------------------------------------------
@@ -401,6 +460,52 @@
   end
 
   // ---------------------------------------------------------------------------
+  // Row 0 behind a short flushed page
+  // ---------------------------------------------------------------------------
+
+  // Row 0 bytes 16 to 63 of each page buffer are flops that only the next
+  // page of the same buffer rewrites, and pages take the two buffers by turns
+  // from a core reset on. A flushed page whose payload ends at or before page
+  // byte 51 must send zero there while the flops still hold byte 51 of the
+  // last longer page of its buffer. A page counts only when that old byte was
+  // seen on the port and is not zero. The tracker reads beat 0 from the port,
+  // which the monitor checks against the model.
+  localparam int unsigned StaleByte = 51;
+
+  int unsigned stale_beat = 0;
+  bit          stale_buffer = 0;
+  bit          stale_known [2] = '{0, 0};
+  logic [7:0]  stale_value [2];
+  int unsigned stale_pages [2] = '{0, 0};
+
+  always @(posedge clk) begin
+    int unsigned payload;
+    if (core_held) begin
+      stale_beat = 0;
+      stale_buffer = 0;
+      stale_known = '{0, 0};
+    end else if (core_judged && dst_tvalid && dst_tready) begin
+      if (stale_beat == 0) begin
+        payload = dst_tdata[63:48];
+        if (HeaderBytes + payload > StaleByte) begin
+          stale_known[stale_buffer] = 1;
+          stale_value[stale_buffer] = dst_tdata[8*StaleByte +: 8];
+        end else if (dst_tdata[4]) begin
+          if (stale_known[stale_buffer] && stale_value[stale_buffer] != 8'h00)
+            stale_pages[stale_buffer]++;
+          if (dst_tdata[8*StaleByte +: 8] !== 8'h00)
+            fail($sformatf("flushed page %05h, buffer %s: byte %0d past the payload end (%0d bytes) is %02h, expected 00",
+                           dst_tdata[83:64], stale_buffer ? "B" : "A", StaleByte, payload,
+                           dst_tdata[8*StaleByte +: 8]));
+        end
+      end
+      if (stale_beat == PageBeats - 1)
+        stale_buffer = !stale_buffer;
+      stale_beat = (stale_beat + 1) % PageBeats;
+    end
+  end
+
+  // ---------------------------------------------------------------------------
   // Mapping monitor
   // ---------------------------------------------------------------------------
 
@@ -422,6 +527,7 @@
           fail($sformatf("unexpected mapping update: %s", show_update(map_data)));
         else begin
           map_expected = model.updates.pop_front();
+          note_error_update(map_expected);
           if (map_data !== map_expected)
             fail($sformatf("mapping update: %s, expected %s", show_update(map_data),
                            show_update(map_expected)));
@@ -1364,8 +1470,10 @@
     dense_next.flushes[SegmentWindows] = 1;
     segments.push_back(dense_next);
 
+    watch_errors_begin();
     run_segments(segments);
     wait_drained();
+    watch_errors_end();
     check_counters();
   endtask
 
@@ -1429,8 +1537,10 @@
     units_16k.flushes[SegmentWindows] = 1;
     segments.push_back(units_16k);
 
+    watch_errors_begin();
     run_segments(segments);
     wait_drained();
+    watch_errors_end();
     check_counters();
   endtask
 
@@ -1438,6 +1548,7 @@
     gcr_segment segments[$];
     gcr_segment dense = random_header_segment(0);
     int unsigned first_window;
+    int unsigned first_page;
 
     set_stalls(20, 20, 30, 30);
     segments.push_back(random_segment(0, 40));
@@ -1509,6 +1620,25 @@
     issue_command(CommandFlush);
     wait_drained();
     check_counters();
+
+    // stalls at page ends
+    segments.delete();
+    segments.push_back(random_segment(0, 30));
+    segments.push_back(random_segment(0, 30));
+    segments[$].flushes[SegmentWindows] = 1;
+    first_page = pages_seen;
+    end_stalls_on = 1;
+    run_segments(segments);
+    wait_drained();
+    end_stalls_on = 0;
+    check_counters();
+    $display("RESULT page-end stalls of %0d cycles: %0d pages, %0d at beat 253, %0d at beat 254",
+             EndHoldCycles, pages_seen - first_page, end_placed[0], end_placed[1]);
+    if (end_placed[0] + end_placed[1] != pages_seen - first_page || end_placed[0] < 2 ||
+        end_placed[1] < 2)
+      fail($sformatf("page-end stalls placed on %0d of %0d pages (%0d at beat 253, %0d at beat 254)",
+                     end_placed[0] + end_placed[1], pages_seen - first_page, end_placed[0],
+                     end_placed[1]));
   endtask
 
   task automatic test_flush();
@@ -1646,6 +1776,40 @@
     run_segments(segments);
     wait_drained();
     check_counters();
+
+    // Short flushed page on each buffer
+    begin
+      int unsigned pages_before [2];
+      int unsigned first;
+      pages_before = stale_pages;
+      segments.delete();
+      segment = random_header_segment(0);
+      segment.flushes[0] = 1;
+      build_slot = 0;
+      build_space = PayloadBytes;
+      for (int n = 0; n < 2; n++) begin
+        first = build_slot;
+        fill_to(segment, 0);
+        while (segment.units[first].beats[0].data[8*(StaleByte - HeaderBytes) +: 8] == 8'h00)
+          add_unit(segment, first, segment.lengths[first]);
+      end
+      for (int n = 0; n < 2; n++) begin
+        window = (build_slot + WindowSlots - 1) / WindowSlots;
+        skip_to_window(window);
+        put(segment, pick(4, StaleByte - HeaderBytes));
+        segment.flushes[window + 1] = 1;
+        build_space = PayloadBytes;
+      end
+      segments.push_back(segment);
+      run_segments(segments);
+      wait_drained();
+      check_counters();
+      $display("RESULT short flushed pages behind old row 0 data: %0d in buffer A, %0d in buffer B",
+               stale_pages[0] - pages_before[0], stale_pages[1] - pages_before[1]);
+      if (stale_pages[0] == pages_before[0] || stale_pages[1] == pages_before[1])
+        fail($sformatf("short flushed pages behind old row 0 data: %0d in buffer A, %0d in buffer B, expected one in each",
+                       stale_pages[0] - pages_before[0], stale_pages[1] - pages_before[1]));
+    end
   endtask
 
   task automatic test_segments();
@@ -1789,7 +1953,7 @@
     logic [31:0] old_value;
     int response, write_edge, read_edge;
     int coincident = 0;
-    logic [11:0] unmapped[$] = '{12'h018, 12'h01C, 12'h038, 12'h03C, 12'h100, 12'h7FC, 12'hFFC};
+    logic [11:0] unmapped[$] = '{12'h018, 12'h01C, 12'h03C, 12'h100, 12'h7FC, 12'hFFC};
 
     // reset values
     reg_expect(RegId, IdValue, '1, "ID");
@@ -1800,6 +1964,7 @@
     reg_expect(RegSegmentId, 0, '1, "SEGMENT_ID");
     for (logic [11:0] address = RegSegmentsDone; address <= RegOpenPage; address += 4)
       reg_expect(address, 0, '1, "counter");
+    last_error_expect(0, "after reset");
     foreach (unmapped[i])
       reg_expect(unmapped[i], 0, '1, "unmapped");
 
@@ -1828,6 +1993,8 @@
       reg_write(address, 32'hFFFF_FFFF);
       reg_expect(address, 0, '1, "counter after write");
     end
+    last_error_write(32'hFFFF_FFFF);
+    last_error_expect(0, "after a write");
     foreach (unmapped[i]) begin
       reg_write(unmapped[i], 32'hFFFF_FFFF);
       reg_expect(unmapped[i], 0, '1, "unmapped after write");
@@ -1871,6 +2038,7 @@
     rst_n <= 0;
     wait_cycles(30);
     reg_expect(RegStatus, 32'h304, 32'h307, "in core reset");
+    last_error_expect(0, "in core reset");
     issue_command(CommandStart, RespSlverr);
     issue_command(CommandFlush, RespSlverr);
     issue_command(32'h0, RespOkay);
@@ -2126,6 +2294,313 @@
     start_checked();
     start_segment(segments[1]);
     finish_segments();
+
+    last_error_resets();
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // LAST_ERROR
+  // ---------------------------------------------------------------------------
+
+  // Cycle of every reg_clk edge, indexed like reg_edge, so that a read is
+  // judged by the edge at which its AR was taken
+  int unsigned reg_edge_cycle[$];
+
+  always @(posedge reg_clk)
+    reg_edge_cycle.push_back(cycle);
+
+  function automatic string show_last_error(logic [31:0] value);
+    return $sformatf("%h (slot %0d crc %0d length %0d parity %0d valid %0d)", value, value[11:0],
+                     value[12], value[13], value[14], value[31]);
+  endfunction
+
+  // Accesses without random delays, so that the other runs keep their
+  // stimulus
+  task automatic last_error_expect(logic [31:0] expected, string what);
+    logic [31:0] value;
+    int response, taken;
+    read_access(RegLastError, value, response, taken, 0, 0);
+    if (response != RespOkay || value !== expected)
+      fail($sformatf("LAST_ERROR %s reads %s with response %0d, expected %s", what,
+                     show_last_error(value), response, show_last_error(expected)));
+  endtask
+
+  task automatic last_error_write(logic [31:0] value);
+    int response, taken;
+    write_access(RegLastError, value, response, taken, 0, 0, 0);
+    if (response != RespOkay)
+      fail($sformatf("write of %h to LAST_ERROR: response %0d", value, response));
+  endtask
+
+  // With the watch on, map_ready is held low after every update with an error
+  // until a read of LAST_ERROR has shown that update.
+  bit          error_watch = 0;
+  bit          error_hold = 0;
+  bit          error_polling = 0;
+  logic [31:0] error_value = 0;
+  logic [31:0] error_sent[$];
+  int unsigned error_sent_cycle[$];
+  int unsigned error_updates = 0;
+  int unsigned error_checks = 0;
+  int unsigned error_reads_early = 0;
+  int unsigned error_reads_prompt = 0;
+
+  // The transfer is also taken from the ports, because the monitor that sets
+  // error_hold can run after the ready driver at the same edge.
+  function automatic bit error_holding();
+    return error_hold || (error_watch && !core_held && map_valid && map_ready &&
+                          map_data[63:62] != 2'b00);
+  endfunction
+
+  function automatic void note_error_update(logic [63:0] update);
+    if (error_watch && update[63:62] != 2'b00) begin
+      error_sent.push_back(last_error_word(update));
+      error_sent_cycle.push_back(cycle);
+      error_updates++;
+      error_hold = 1;
+    end
+  endfunction
+
+  // An update transferred at edge E is counted at E + 1, so a read taken at
+  // E + 1 still shows the value before it.
+  function automatic void judge_error_read(logic [31:0] value, int taken);
+    int unsigned at = reg_edge_cycle[taken - 1];
+    logic [31:0] expected = error_value;
+    bit          fresh = 0;
+
+    if (error_sent.size() > 0) begin
+      if (at == error_sent_cycle[0] + 1)
+        error_reads_early++;
+      if (at == error_sent_cycle[0] + 2)
+        error_reads_prompt++;
+      fresh = at >= error_sent_cycle[0] + 2;
+    end
+    if (fresh) begin
+      expected = error_sent.pop_front();
+      void'(error_sent_cycle.pop_front());
+      error_value = expected;
+      error_checks++;
+    end
+
+    if (value !== expected)
+      fail($sformatf("LAST_ERROR read at cycle %0d, %0d errored updates checked: %s, expected %s",
+                     at, error_checks, show_last_error(value), show_last_error(expected)));
+    if (fresh)
+      error_hold = 0;
+  endfunction
+
+  // AR and R delays cycle through 0 to 2 without drawing random numbers.
+  task automatic poll_last_error();
+    logic [31:0] value;
+    int response, taken;
+    int unsigned reads = 0;
+    while (error_watch || error_sent.size() > 0) begin
+      read_access(RegLastError, value, response, taken, reads % 3, (reads / 3) % 3);
+      reads++;
+      if (response != RespOkay || taken < 1)
+        fail($sformatf("LAST_ERROR read: response %0d", response));
+      else
+        judge_error_read(value, taken);
+    end
+    error_polling = 0;
+  endtask
+
+  // The watch starts with no update in flight.
+  task automatic watch_errors_begin();
+    error_value = model.last_error;
+    error_sent.delete();
+    error_sent_cycle.delete();
+    error_updates = 0;
+    error_checks = 0;
+    error_reads_early = 0;
+    error_reads_prompt = 0;
+    error_watch = 1;
+    error_polling = 1;
+    fork
+      poll_last_error();
+    join_none
+  endtask
+
+  task automatic watch_errors_end();
+    error_watch = 0;
+    wait (!error_polling);
+    error_hold = 0;
+    $display("RESULT LAST_ERROR: %0d errored updates, %0d checked, %0d read at the edge after the transfer, %0d at the second edge",
+             error_updates, error_checks, error_reads_early, error_reads_prompt);
+    if (error_updates == 0)
+      fail("no errored update for LAST_ERROR");
+    if (error_checks != error_updates || error_sent.size() != 0)
+      fail($sformatf("LAST_ERROR checked after %0d of %0d errored updates", error_checks,
+                     error_updates));
+  endtask
+
+  // Segment with at least one errored update
+  function automatic gcr_segment error_segment();
+    gcr_segment segment = random_header_segment(chance(50));
+    add_unit(segment, pick(0, SegmentSlots - 1), pick(64, 2000), UnitBadFcs, $urandom % 64);
+    for (int n = 0; n < 5; n++) begin
+      int unsigned slot = pick(0, SegmentSlots - 1);
+      if (segment.lengths[slot] == 0)
+        case ($urandom % 4)
+          0: add_unit(segment, slot, pick(1, 3));
+          1: add_unit(segment, slot, pick(130, 3000), UnitEarlyLast, 1);
+          2: add_unit(segment, slot, pick(64, 3000), UnitBadBody, $urandom % 64);
+          default: add_unit(segment, slot, pick(64, 3000));
+        endcase
+    end
+    segment.flushes[SegmentWindows] = 1;
+    return segment;
+  endfunction
+
+  task automatic run_error_segment();
+    gcr_segment segments[$];
+    segments.push_back(error_segment());
+    run_segments(segments);
+    wait_drained();
+    check_counters();
+    last_error_expect(model.last_error, "after errored updates");
+    if (!model.last_error[31])
+      fail("no errored update before the reset");
+  endtask
+
+  // Four reads of one register beside a core reset, with their AR edges
+  // counted in clk cycles from the start of the step. The reads start skew
+  // and delay cycles after a reg_clk edge, so that over the steps they are
+  // taken at each edge around the start of the reset.
+  task automatic reads_beside_core_reset(logic [11:0] address, int unsigned skew,
+                                         int unsigned delay, output int offsets[$],
+                                         output logic [31:0] values[$]);
+    int unsigned start;
+    logic [31:0] value;
+    int          response, taken;
+
+    offsets.delete();
+    values.delete();
+    @(posedge reg_clk);
+    wait_cycles(skew);
+    start = cycle;
+    fork
+      pulse_core_reset(40);
+      begin
+        wait_cycles(delay);
+        repeat (4) begin
+          read_access(address, value, response, taken, 0, 0);
+          if (response != RespOkay || taken < 1)
+            fail($sformatf("read of %03h beside a core reset: response %0d", address, response));
+          else begin
+            offsets.push_back(int'(reg_edge_cycle[taken - 1]) - int'(start));
+            values.push_back(value);
+          end
+        end
+      end
+    join
+    wait_cycles(10);
+    clear_reset_seen();
+  endtask
+
+  task automatic last_error_resets();
+    gcr_segment  segments[$];
+    gcr_segment  segment;
+    logic [31:0] previous;
+    logic [31:0] expected;
+    logic [11:0] beside[$] = '{12'h03C, 12'h018, 12'h078, 12'h0B8, 12'h138, 12'h238, 12'h438,
+                               12'h838};
+    int          status_offsets[$];
+    int          offsets[$];
+    logic [31:0] status_values[$];
+    logic [31:0] values[$];
+    bit          in_reset;
+    int          reset_offsets[$];
+    int          quiet_offsets[$];
+    int          first_in_reset[$];
+    int          last_quiet[$];
+    int          boundary_reads[$];
+
+    // read only, and no alias on the address bits
+    run_error_segment();
+    previous = model.last_error;
+    last_error_write(32'h0000_0000);
+    last_error_write(32'hFFFF_FFFF);
+    last_error_expect(previous, "after writes");
+    foreach (beside[i])
+      reg_expect(beside[i], 0, '1, "unmapped beside LAST_ERROR");
+
+    // register reset alone
+    pulse_reg_reset();
+    last_error_expect(previous, "after a register reset");
+
+    // Core reset alone. Each step is run twice with the same timing, first
+    // reading STATUS and then LAST_ERROR, so that LAST_ERROR is judged at
+    // each edge by CORE_IN_RESET at that edge.
+    for (int step = 0; step < 12; step++) begin
+      reads_beside_core_reset(RegStatus, step % 2, step / 2, status_offsets, status_values);
+      run_error_segment();
+      previous = model.last_error;
+      reads_beside_core_reset(RegLastError, step % 2, step / 2, offsets, values);
+      last_error_expect(0, "after a core reset");
+      if (offsets.size() != 4 || status_offsets.size() != 4) begin
+        fail("reads lost beside a core reset");
+        continue;
+      end
+
+      in_reset = 0;
+      foreach (values[i]) begin
+        if (offsets[i] != status_offsets[i])
+          fail($sformatf("LAST_ERROR read at offset %0d, its STATUS twin at %0d", offsets[i],
+                         status_offsets[i]));
+        in_reset |= status_values[i][StatusCoreInReset];
+        if (in_reset)
+          reset_offsets.push_back(offsets[i]);
+        else
+          quiet_offsets.push_back(offsets[i]);
+        expected = in_reset ? 32'd0 : previous;
+        if (values[i] !== expected)
+          fail($sformatf("LAST_ERROR read at offset %0d of a core reset (CORE_IN_RESET %0d): %s, expected %s",
+                         offsets[i], in_reset, show_last_error(values[i]),
+                         show_last_error(expected)));
+      end
+    end
+
+    // both sides of the first edge with CORE_IN_RESET
+    if (reset_offsets.size() == 0 || quiet_offsets.size() == 0) begin
+      fail("LAST_ERROR not read both before and in a core reset");
+    end else begin
+      first_in_reset = reset_offsets.min();
+      last_quiet = quiet_offsets.max();
+      boundary_reads = reset_offsets.find(x) with (x == first_in_reset[0]);
+      $display("RESULT LAST_ERROR beside core resets: %0d reads in reset, %0d before, %0d at offset %0d (first edge in reset), last read before it at offset %0d",
+               reset_offsets.size(), quiet_offsets.size(), boundary_reads.size(),
+               first_in_reset[0], last_quiet[0]);
+      if (last_quiet[0] != first_in_reset[0] - 1)
+        fail("LAST_ERROR not read on both sides of the first edge of a core reset");
+    end
+
+    // zero and VALID 0 until the next errored update
+    segment = random_header_segment(0);
+    for (int unsigned w = 0; w < 60; w++)
+      add_unit(segment, WindowSlots*w + pick(0, WindowSlots - 1), pick(64, 600));
+    add_unit(segment, WindowSlots*300 + 5, 3);
+    add_unit(segment, WindowSlots*301 + 2, 700, UnitBadFcs, 9);
+    add_unit(segment, WindowSlots*302, 200);
+    segment.flushes[SegmentWindows] = 1;
+    segments.push_back(segment);
+    watch_errors_begin();
+    run_segments(segments);
+    wait_drained();
+    watch_errors_end();
+    check_counters();
+    last_error_expect(model.last_error, "after the watched segment");
+
+    // both resets
+    if (!model.last_error[31])
+      fail("no errored update before both resets");
+    fork
+      pulse_core_reset();
+      pulse_reg_reset();
+    join
+    wait_cycles(10);
+    last_error_expect(0, "after both resets");
+    clear_reset_seen();
   endtask
 
   // ---------------------------------------------------------------------------
@@ -2162,6 +2637,7 @@
       "random_mixed":  test_random_mixed();
       default:         fail($sformatf("no run named %s", test_name));
     endcase
+    last_error_expect(model.last_error, "at the end of the run");
     finish_run();
   end
 
