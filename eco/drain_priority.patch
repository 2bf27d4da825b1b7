Drain priority of release 1.2: page assembler RTL and testbench.
make applies it with patch -p1 after eco/last_error.patch to a copy of
rtl/, model/ and tb/ under build/drain/src.

--- a/rtl/gcr_page_assembler.sv
+++ b/rtl/gcr_page_assembler.sv
@@ -636,16 +636,33 @@
   // dst_tready off this path.
   logic [1:0] closed_next;
   logic [8:0] limit_next [2];
+  logic       drain_end_rows;
+  logic       starved;
+  logic       drain_starved;
 
   assign closed_next = page_closed_flag | close_now;
 
+  // Back-pressure can stop the drain after those rows were opened, and the
+  // fill's writes would then take every cycle of the buffer. Once a write
+  // blocks a read that has room in the queue, the rows close again until
+  // the drain's last read.
+  assign drain_end_rows = drain_row >= 8'd250;
+  assign starved        = |(drain_select & page_closed_flag & merge_busy) & drain_end_rows & credit_hold;
+
+  always_ff @(posedge clk) begin
+    if (reset)
+      drain_starved <= 1'b0;
+    else
+      drain_starved <= starved | (drain_starved & drain_end_rows);
+  end
+
   always_comb begin
     for (int b = 0; b < 2; b++) begin
       if (!closed_next[b])
         limit_next[b] = 9'd256;
       else if (drain_buffer != 1'(b) || close_now[b])
         limit_next[b] = 9'd0;
-      else if (drain_row >= 8'd250)
+      else if (drain_end_rows && !starved && !drain_starved)
         limit_next[b] = {1'b0, drain_row};
       else if (drain_row != 8'd0)
         limit_next[b] = 9'd1;
@@ -784,6 +801,10 @@
       (fill_cross & next_row_lane[pending_lane]))))
     else $error("deferred word meets another write of its lane");
 
+  read_meets_no_write: assert property (@(posedge clk) disable iff (reset !== 1'b0)
+    ~(drain_read[0] & credit & |(merge_write & ~merge_buffer)) & ~(drain_read[1] & credit & |(merge_write & merge_buffer)))
+    else $error("drain read and fill write of one page buffer in one cycle");
+
   one_write_per_lane: assert property (@(posedge clk) disable iff (reset !== 1'b0)
     ~(write_a & write_b) == 8'hFF)
     else $error("one lane written in both pages");
--- a/tb/gcr_packer_tb.sv
+++ b/tb/gcr_packer_tb.sv
@@ -364,6 +364,150 @@
   endfunction
 
   // ---------------------------------------------------------------------------
+  // Drain holds
+  // ---------------------------------------------------------------------------
+
+  // While drain_holds_on is set, the planned holds are placed in order, one
+  // a page and at least two pages apart. A hold drives dst_tready low for its
+  // cycles from the cycle in which its start beat waits, on the first page
+  // on which source beats were taken in HoldStreamBeats of the
+  // HoldStreamCycles cycles before that beat. After HoldMovePages pages it
+  // is placed anyway and fails. The driver counts beats and drain waits
+  // itself, by the monitor's rule, because the monitor updates them at the
+  // same edge.
+  localparam int unsigned HoldStreamCycles = 8;
+  localparam int unsigned HoldStreamBeats  = 6;
+  localparam int unsigned HoldMovePages    = 2;
+
+  typedef struct {
+    bit          large_units;
+    int unsigned start;
+    int unsigned cycles;
+    bit          placed;
+    int unsigned page;
+    int unsigned moved;
+    int unsigned first_cycle;
+    int unsigned streamed;
+    int unsigned wait_most;
+    int unsigned wait_beat;
+  } drain_hold_t;
+
+  bit                          drain_holds_on = 0;
+  bit                          hold_counting = 0;
+  int unsigned                 hold_src_stalls = 0;
+
+  always @(posedge clk)
+    if (hold_counting && src_tvalid && !src_tready)
+      hold_src_stalls++;
+  drain_hold_t                 hold_plan[$];
+  int unsigned                 hold_next = 0;
+  int unsigned                 hold_page = 0;
+  int unsigned                 hold_page_due = 0;
+  int unsigned                 hold_beat = 0;
+  int unsigned                 hold_left = 0;
+  bit                          hold_aimed = 0;
+  logic [HoldStreamCycles-1:0] hold_taken = '0;
+  int unsigned                 hold_wait = 0;
+  int unsigned                 hold_wait_most = 0;
+  int unsigned                 hold_wait_beat = 0;
+  bit                          hold_buffer = 0;
+
+  // Case page of the last byte of each source beat from hold_first_beat on,
+  // and the cycle in which the first beat of each case page was taken
+  int unsigned hold_first_beat = 0;
+  int unsigned hold_fill_page[$];
+  int unsigned hold_fill_cycle[$];
+
+  function automatic string show_drain_hold(drain_hold_t hold);
+    return $sformatf("%0d KiB units, %0d-cycle hold from beat %0d", hold.large_units ? 16 : 4,
+                     hold.cycles, hold.start);
+  endfunction
+
+  // Report at the end of the held page
+  function automatic void report_drain_hold(drain_hold_t hold);
+    string fill = "not before the page ended";
+    if (hold_fill_cycle.size() > hold.page + 2)
+      fill = $sformatf("%0d cycles from the hold start",
+                       int'(hold_fill_cycle[hold.page + 2]) - int'(hold.first_cycle));
+    $display("RESULT drain hold, %s of page %0d in buffer %s (%0d moved): source beats in %0d of %0d cycles before it, first beat of page %0d taken %s, longest wait %0d cycles before beat %0d",
+             show_drain_hold(hold), hold.page, (hold_buffer ^ hold.page[0]) ? "B" : "A",
+             hold.moved, hold.streamed, HoldStreamCycles, hold.page + 2, fill, hold.wait_most,
+             hold.wait_beat);
+  endfunction
+
+  function automatic bit drain_hold();
+    int index;
+
+    if (core_held || !core_judged || !drain_holds_on) begin
+      hold_beat = 0;
+      hold_left = 0;
+      hold_aimed = 0;
+      hold_wait = 0;
+      hold_taken = '0;
+      return 0;
+    end
+
+    // source beats
+    hold_taken = {hold_taken[HoldStreamCycles-2:0], src_tvalid && src_tready && src_real};
+    index = int'(src_next) - int'(hold_first_beat);
+    if (hold_taken[0] && index >= 0 && index < hold_fill_page.size())
+      while (hold_fill_cycle.size() <= hold_fill_page[index])
+        hold_fill_cycle.push_back(cycle);
+
+    if (hold_aimed && hold_left > 0 && !dst_tready)
+      hold_left--;
+
+    // drain wait
+    if (hold_beat > 0 && dst_tready && !dst_tvalid) begin
+      hold_wait++;
+      if (hold_wait > hold_wait_most) begin
+        hold_wait_most = hold_wait;
+        hold_wait_beat = hold_beat;
+      end
+      if (hold_aimed && hold_wait > hold_plan[hold_next].wait_most) begin
+        hold_plan[hold_next].wait_most = hold_wait;
+        hold_plan[hold_next].wait_beat = hold_beat;
+      end
+    end else
+      hold_wait = 0;
+
+    if (dst_tvalid && dst_tready) begin
+      hold_beat = (hold_beat + 1) % PageBeats;
+
+      // page end
+      if (hold_beat == 0) begin
+        if (hold_aimed) begin
+          report_drain_hold(hold_plan[hold_next]);
+          hold_next++;
+        end
+        hold_aimed = 0;
+        hold_page++;
+      end
+
+      // next hold, or a page later while the source is idle
+      if (hold_next < hold_plan.size() && hold_page >= hold_page_due &&
+          hold_beat == hold_plan[hold_next].start) begin
+        if ($countones(hold_taken) >= HoldStreamBeats ||
+            hold_page >= hold_page_due + HoldMovePages) begin
+          hold_aimed = 1;
+          hold_left = hold_plan[hold_next].cycles;
+          hold_page_due = hold_page + 2;
+          hold_plan[hold_next].placed = 1;
+          hold_plan[hold_next].page = hold_page;
+          hold_plan[hold_next].first_cycle = cycle + 1;
+          hold_plan[hold_next].streamed = $countones(hold_taken);
+          if (hold_plan[hold_next].streamed < HoldStreamBeats)
+            fail($sformatf("drain hold, %s: source beats taken in only %0d of the %0d cycles before it on page %0d, after %0d pages moved",
+                           show_drain_hold(hold_plan[hold_next]), hold_plan[hold_next].streamed,
+                           HoldStreamCycles, hold_page, hold_plan[hold_next].moved));
+        end else
+          hold_plan[hold_next].moved++;
+      end
+    end
+    return hold_aimed && hold_left > 0;
+  endfunction
+
+  // ---------------------------------------------------------------------------
   // Destination and mapping ready
   // ---------------------------------------------------------------------------
 
@@ -374,8 +518,10 @@
 
   always @(posedge clk) begin
     bit end_hold;
+    bit drain_held;
     end_hold = page_end_hold();
-    dst_tready <= core_offer || (!dst_hold && !chance(dst_stall) && !end_hold);
+    drain_held = drain_hold();
+    dst_tready <= core_offer || (!dst_hold && !chance(dst_stall) && !end_hold && !drain_held);
     map_ready <= core_offer || (!map_hold && !chance(map_stall) && !error_holding());
   end
 
@@ -438,6 +584,21 @@
     end
   endtask
 
+  // Drain wait: cycles in a row with dst_tready high, a page under way and no
+  // beat sent. A page is under way from its beat 0, which leaves only after
+  // the page has closed, to its last beat.
+  localparam int unsigned DrainWaitBound = 8;
+
+  int unsigned drain_wait = 0;
+  int unsigned drain_wait_most = 0;
+  int unsigned drain_wait_beat = 0;
+  int unsigned drain_wait_cycle = 0;
+
+  // Destination use: beats sent over the cycles with dst_tready high and a
+  // page under way or beat 0 offered
+  int unsigned ready_cycles = 0;
+  int unsigned ready_beats = 0;
+
   always @(posedge clk) begin
     if (core_held) begin
       if (dst_tvalid)
@@ -445,9 +606,27 @@
       dst_beat = 0;
       dst_page_error = 0;
       dst_waiting = 0;
+      drain_wait = 0;
     end else if (core_judged) begin
       if (dst_waiting && !(dst_tvalid && {dst_tdata, dst_tkeep, dst_tlast} === dst_held))
         fail("dst beat dropped or changed before it was taken");
+      if (dst_beat > 0 && dst_tready && !dst_tvalid) begin
+        drain_wait++;
+        if (drain_wait == DrainWaitBound + 1)
+          fail($sformatf("beat %0d of a page waits over %0d cycles with dst_tready high", dst_beat,
+                         DrainWaitBound));
+        if (drain_wait > drain_wait_most) begin
+          drain_wait_most = drain_wait;
+          drain_wait_beat = dst_beat;
+          drain_wait_cycle = cycle;
+        end
+      end else
+        drain_wait = 0;
+      if (dst_tready && (dst_beat > 0 || dst_tvalid)) begin
+        ready_cycles++;
+        if (dst_tvalid)
+          ready_beats++;
+      end
       if (dst_beat > 0 && !dst_tready)
         dst_ready_run = 0;
       if (dst_tvalid && dst_tready)
@@ -1265,6 +1444,12 @@
   // ---------------------------------------------------------------------------
 
   task automatic finish_run();
+    $display("FIGURE drain_wait_cycles %0d", drain_wait_most);
+    $display("RESULT longest drain wait %0d cycles, before beat %0d, ending at cycle %0d", drain_wait_most,
+             drain_wait_beat, drain_wait_cycle);
+    if (ready_cycles > 0)
+      $display("RESULT destination %0.2f bytes a cycle over %0d cycles with dst_tready high and a page under way",
+               real'(BeatBytes*ready_beats) / real'(ready_cycles), ready_cycles);
     $display("RESULT test %s: %0d pages, %0d updates, %0d source beats, %0d cycles, %0d errors",
              test_name, pages_seen, updates_seen, src_next, cycle, errors);
     if (errors == 0)
@@ -1544,6 +1729,122 @@
     check_counters();
   endtask
 
+  // Holds at the drain's last reads. A row read in one cycle is on the port
+  // two cycles later, and dst_tready reaches the read through a flop, so a
+  // hold that starts with beat b waiting still lets the drain read row b + 3.
+  // Starts from beat 244 to 255 therefore meet each of its last six reads
+  // (rows 250 to 255), with a few beats to spare on each side.
+  localparam int unsigned HoldFirstStart = PageBeats - 12;
+  localparam int unsigned HoldLengths[3] = '{1, 100, 300};
+  localparam int unsigned HoldPages      = 76;
+
+  // Units 4 bytes short of full size, back to back, keep the source busy and
+  // move the row boundary within the lanes, so that many beats leave a lane
+  // word for a later write. With dst_tready low at first, the fill runs ahead
+  // until it waits at the row limit of the first page's buffer. From then on
+  // the source is faster than the drain, so the fill enters the next page of
+  // each buffer while the drain reads the last rows of that buffer's page.
+  task automatic drain_holds_for(bit large_units);
+    gcr_segment  segments[$];
+    gcr_segment  segment = random_header_segment(large_units);
+    int unsigned size = segment.unit_size();
+    int unsigned length = size - 4;
+    int unsigned units = (HoldPages*PayloadBytes + length - 1) / length;
+    int unsigned position = 0;
+    int unsigned ahead = 2*PageBeats - 4;
+    int unsigned first_cycle = 0;
+
+    for (int unsigned slot = 0; slot < units; slot++)
+      add_unit(segment, slot, length);
+    segment.flushes[SegmentWindows] = 1;
+    segments.push_back(segment);
+
+    hold_first_beat = src_beats.size();
+    hold_fill_page.delete();
+    hold_fill_cycle.delete();
+    for (int unsigned slot = 0; slot < units; slot++) begin
+      for (int unsigned offset = 0; offset < length; offset += BeatBytes)
+        hold_fill_page.push_back((position + ((offset + BeatBytes < length) ? offset + BeatBytes : length) - 1) /
+                                 PayloadBytes);
+      position += length;
+    end
+
+    for (int unsigned start = HoldFirstStart; start < PageBeats; start++)
+      foreach (HoldLengths[n]) begin
+        drain_hold_t hold = '{default: 0};
+        hold.large_units = large_units;
+        hold.start = start;
+        hold.cycles = HoldLengths[n];
+        hold_plan.push_back(hold);
+      end
+
+    // held pages in buffer A for 4 KiB units and in buffer B for 16 KiB units
+    hold_buffer = stale_buffer;
+    hold_page = 0;
+    hold_page_due = (hold_buffer != large_units) ? 1 : 2;
+
+    set_stalls(0, 0, 0, 0);
+    dst_hold = 1;
+    drain_holds_on = 1;
+    fork
+      run_segments(segments);
+      begin
+        for (int n = 0; n < 4000 && src_next < hold_first_beat + ahead; n++)
+          @(posedge clk);
+        if (src_next < hold_first_beat + ahead)
+          fail($sformatf("%0d KiB units: %0d source beats taken with dst_tready low, expected %0d",
+                         size / 1024, src_next - hold_first_beat, ahead));
+        wait_cycles(16);
+        dst_hold = 0;
+        hold_counting = 1;
+        first_cycle = cycle;
+      end
+    join
+    wait_drained();
+    hold_counting = 0;
+    drain_holds_on = 0;
+    $display("RESULT drain holds, %0d KiB units: %0d cycles from the end of the first stall to the drained end, src_tvalid high with src_tready low in %0d",
+             size / 1024, cycle - first_cycle, hold_src_stalls);
+    hold_src_stalls = 0;
+    check_counters();
+  endtask
+
+  task automatic drain_holds();
+    int unsigned placed = 0;
+    string       counts;
+    string       waits;
+
+    hold_plan.delete();
+    hold_next = 0;
+    hold_wait_most = 0;
+    hold_wait_beat = 0;
+    drain_holds_for(0);
+    drain_holds_for(1);
+
+    // placed and longest wait by unit size, length and start beat
+    for (int large_units = 0; large_units < 2; large_units++)
+      foreach (HoldLengths[n]) begin
+        counts = "";
+        waits = "";
+        foreach (hold_plan[i])
+          if (hold_plan[i].large_units == large_units && hold_plan[i].cycles == HoldLengths[n]) begin
+            counts = {counts, $sformatf(" %0d", hold_plan[i].placed)};
+            waits = {waits, $sformatf(" %0d", hold_plan[i].wait_most)};
+          end
+        $display("RESULT drain holds, %0d KiB units, %0d-cycle holds, start beats %0d to %0d: placed%s, longest wait%s",
+                 large_units ? 16 : 4, HoldLengths[n], HoldFirstStart,
+                 PageBeats - 1, counts, waits);
+      end
+
+    foreach (hold_plan[i]) begin
+      placed += hold_plan[i].placed;
+      if (!hold_plan[i].placed)
+        fail($sformatf("drain hold not placed: %s", show_drain_hold(hold_plan[i])));
+    end
+    $display("RESULT drain holds: %0d of %0d placed, longest drain wait %0d cycles, before beat %0d",
+             placed, hold_plan.size(), hold_wait_most, hold_wait_beat);
+  endtask
+
   task automatic test_backpressure();
     gcr_segment segments[$];
     gcr_segment dense = random_header_segment(0);
@@ -1639,6 +1940,9 @@
       fail($sformatf("page-end stalls placed on %0d of %0d pages (%0d at beat 253, %0d at beat 254)",
                      end_placed[0] + end_placed[1], pages_seen - first_page, end_placed[0],
                      end_placed[1]));
+
+    // holds at the drain's last reads while the fill streams
+    drain_holds();
   endtask
 
   task automatic test_flush();
