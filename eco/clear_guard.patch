Guard of the LAST_ERROR clear (releases 1.7.1 and 1.8.1), stacked after
eco/error_clear.patch. A clear of VALID acts only when no errored update has
been counted at or after the edge at which the AR of the last read of
LAST_ERROR was taken, so software that clears after its read never loses an
error counted since. The model and the testbench take the same rule, and the
registers run adds the cases of an errored update counted around the read
and the clear. The plan is in the specification, section 20.

--- a/model/gcr_model_pkg.sv
+++ b/model/gcr_model_pkg.sv
@@ -126,7 +126,7 @@
 
   localparam logic [31:0] BlockId = 32'h4743_5202;
 
-  // LAST_ERROR after a write to it
+  // LAST_ERROR after a write to it that no errored update blocks
   function automatic logic [31:0] last_error_written(logic [31:0] word, logic [31:0] value,
                                                      logic [3:0] strobe);
     if (strobe[3] && value[31])
@@ -150,6 +150,10 @@
     int unsigned  length_errors;
     logic [31:0]  last_error;
 
+    // Set by an errored update, cleared by a read of LAST_ERROR that shows
+    // every update placed so far. A clear of VALID acts only while it is 0.
+    bit           error_unread;
+
     crc32_engine  crc;
     int unsigned  space;
     logic [19:0]  page;
@@ -181,6 +185,7 @@
       crc_errors = 0;
       length_errors = 0;
       last_error = '0;
+      error_unread = 0;
       space = PayloadBytes;
       page = '0;
       live_segments = 0;
@@ -303,8 +308,10 @@
       units_moved++;
       crc_errors += crc_error;
       length_errors += length_error;
-      if (crc_error || length_error)
+      if (crc_error || length_error) begin
         last_error = last_error_word(updates[$]);
+        error_unread = 1;
+      end
       unit_count++;
       if (first_offset == 32'hFFFF)
         first_offset = offset;
@@ -326,9 +333,18 @@
       end
     endfunction
 
-    // Write to LAST_ERROR with no errored update near it
+    // Read of LAST_ERROR taken after every errored update placed so far was
+    // counted
+    function void read_last_error();
+      error_unread = 0;
+    endfunction
+
+    // Write to LAST_ERROR. An errored update placed since the last read keeps
+    // VALID at 1, also one that the block counts after the clear, because
+    // that one sets VALID again.
     function void write_last_error(logic [31:0] value, logic [3:0] strobe);
-      last_error = last_error_written(last_error, value, strobe);
+      if (!error_unread)
+        last_error = last_error_written(last_error, value, strobe);
     endfunction
 
     // Whole segment, FLUSH commands before each window
--- a/rtl/gcr_registers.sv
+++ b/rtl/gcr_registers.sv
@@ -120,14 +120,44 @@
 
   assign error_clear = clear_request & clear_armed;
 
+  // A clear must not hide an errored update that software has not read.
+  // read_request holds a read of LAST_ERROR, taken at edge R, for one register
+  // cycle, and read_armed passes the first core edge after R only, as for the
+  // clear. error_unread is set by every counted errored update and, at that
+  // edge, takes error_delayed, which marks an update counted at R itself: the
+  // read at R returns LAST_ERROR as it was before R, so that update is still
+  // unread. A clear acts only while no unread update blocks it.
+  logic        read_request;
+  logic        read_armed;
+  logic        read_first;
+  logic        error_counted;
+  logic        error_delayed;
+  logic        error_unread;
+  logic        clear_blocked;
+
+  assign error_counted = update_crc_error | update_length_error;
+  assign read_first    = read_request & read_armed;
+  assign clear_blocked = read_first ? error_delayed : error_unread;
+
+  always_ff @(posedge clk) begin
+    read_armed    <= ~read_request;
+    error_delayed <= error_counted & ~core_reset;
+    if (core_reset)
+      error_unread <= 1'b0;
+    else if (error_counted)
+      error_unread <= 1'b1;
+    else if (read_first)
+      error_unread <= error_delayed;
+  end
+
   always_ff @(posedge clk) begin
     if (core_reset) begin
       last_error       <= 15'd0;
       last_error_valid <= 1'b0;
-    end else if (update_crc_error | update_length_error) begin
+    end else if (error_counted) begin
       last_error       <= {update_parity, update_length_error, update_crc_error, update_slot};
       last_error_valid <= 1'b1;
-    end else if (error_clear) begin
+    end else if (error_clear & ~clear_blocked) begin
       last_error_valid <= 1'b0;
     end
   end
@@ -352,4 +382,12 @@
       rdata_q <= read_value;
   end
 
+  // A read of LAST_ERROR, for the clear's guard in the core domain
+  always_ff @(posedge reg_clk) begin
+    if (reg_reset)
+      read_request <= 1'b0;
+    else
+      read_request <= address_read_take & (read_address == LAST_ERROR_WORD);
+  end
+
 endmodule
--- a/tb/gcr_packer_tb.sv
+++ b/tb/gcr_packer_tb.sv
@@ -701,11 +701,20 @@
   int unsigned map_taken_cycle = 0;
   logic [63:0] map_taken = 0;
 
+  // Errored updates since the core reset, and the cycle at which the block
+  // counts each
+  int unsigned error_count_cycles[$];
+  int unsigned crc_counted = 0;
+  int unsigned length_counted = 0;
+
   always @(posedge clk) begin
     if (core_held) begin
       if (map_valid)
         fail("map_valid high in core reset");
       map_waiting = 0;
+      error_count_cycles.delete();
+      crc_counted = 0;
+      length_counted = 0;
     end else if (core_judged) begin
       if (map_waiting && !(map_valid && map_data === map_held))
         fail("mapping update dropped or changed before it was taken");
@@ -715,6 +724,10 @@
         else begin
           map_expected = model.updates.pop_front();
           note_error_update(map_expected);
+          if (map_expected[63:62] != 2'b00)
+            error_count_cycles.push_back(cycle + 1);
+          crc_counted += map_expected[62];
+          length_counted += map_expected[63];
           map_taken_cycle = cycle;
           map_taken = map_data;
           if (map_data !== map_expected)
@@ -887,6 +900,9 @@
   bit             r_waiting = 0;
   logic [33:0]    r_held;
 
+  // cycle of every AR of LAST_ERROR
+  int unsigned    error_read_cycles[$];
+
   always @(posedge reg_clk) begin
     reg_edge = reg_edge + 1;
 
@@ -908,8 +924,11 @@
         aw_taken = 1;
       if (axil_wvalid && axil_wready)
         w_taken = 1;
-      if (aw_taken && w_taken && write_effect < 0)
+      if (aw_taken && w_taken && write_effect < 0) begin
         write_effect = reg_edge;
+        if (write_now.address[11:2] == RegLastError[11:2])
+          model.write_last_error(write_now.value, write_now.strobe);
+      end
       if (axil_bvalid && axil_bready) begin
         write_results.push_back(int'(axil_bresp));
         write_edges.push_back(write_effect);
@@ -921,6 +940,8 @@
       if (axil_arvalid && axil_arready) begin
         ar_taken = 1;
         read_taken = reg_edge;
+        if (read_now.address[11:2] == RegLastError[11:2])
+          note_error_read();
       end
       if (axil_rvalid && axil_rready) begin
         read_values.push_back(axil_rdata);
@@ -2644,7 +2665,50 @@
     write_access(RegLastError, value, response, taken, 0, 0, 0);
     if (response != RespOkay)
       fail($sformatf("write of %h to LAST_ERROR: response %0d", value, response));
-    model.write_last_error(value, 4'hF);
+  endtask
+
+  // The model sees a read only once it shows every errored update that the
+  // model has placed. A read that misses one leaves the model's clear
+  // blocked, which is the outcome once that update is counted.
+  function automatic void note_error_read();
+    int waiting[$];
+    error_read_cycles.push_back(cycle);
+    waiting = model.updates.find_first_index(x) with (x[63:62] != 2'b00);
+    if (waiting.size() == 0 && (error_count_cycles.size() == 0 || error_count_cycles[$] < cycle))
+      model.read_last_error();
+  endfunction
+
+  // Whether an errored update counted before the edge of cycle at came at or
+  // after the last read of LAST_ERROR taken before that edge, so that a clear
+  // acting at it is blocked
+  function automatic bit error_unread(int unsigned at);
+    int read = -1;
+    for (int i = int'(error_read_cycles.size()) - 1; i >= 0; i--)
+      if (error_read_cycles[i] < at) begin
+        read = int'(error_read_cycles[i]);
+        break;
+      end
+    for (int i = int'(error_count_cycles.size()) - 1; i >= 0; i--)
+      if (error_count_cycles[i] < at)
+        return int'(error_count_cycles[i]) >= read;
+    return 0;
+  endfunction
+
+  // CRC_ERRORS and LENGTH_ERRORS against the updates taken since the core
+  // reset
+  task automatic error_counters_expect(string name, output string shown);
+    logic [31:0] crc_value;
+    logic [31:0] length_value;
+    int response, taken;
+    read_access(RegCrcErrors, crc_value, response, taken, 0, 0);
+    if (response != RespOkay || crc_value !== crc_counted)
+      fail($sformatf("%s: CRC_ERRORS reads %0d with response %0d, expected %0d", name, crc_value,
+                     response, crc_counted));
+    read_access(RegLengthErrors, length_value, response, taken, 0, 0);
+    if (response != RespOkay || length_value !== length_counted)
+      fail($sformatf("%s: LENGTH_ERRORS reads %0d with response %0d, expected %0d", name,
+                     length_value, response, length_counted));
+    shown = $sformatf("CRC_ERRORS %0d LENGTH_ERRORS %0d", crc_value, length_value);
   endtask
 
   // With the watch on, map_ready is held low after every update with an error
@@ -3016,27 +3080,51 @@
   int unsigned plan_write_cycle[$];
   logic [31:0] plan_write_value[$];
   logic [3:0]  plan_write_strobe[$];
+  int unsigned plan_read_cycle[$];
   bit          plan_update = 0;
   int unsigned plan_update_cycle = 0;
   logic [31:0] plan_update_word = 0;
+  string       plan_outcome = "";
 
   // LAST_ERROR read at the edge of cycle read_cycle. An update counted at
-  // the edge at which a clear acts wins.
+  // the edge at which a clear acts wins. Otherwise the clear is blocked by an
+  // errored update counted at or after the last read of LAST_ERROR, and a
+  // read does not see an update counted at its own edge.
   function automatic logic [31:0] planned_error(logic [31:0] start, int unsigned read_cycle);
     logic [31:0] word = start;
     int unsigned first = read_cycle;
+    bit          unread;
     foreach (plan_write_cycle[i])
       if (plan_write_cycle[i] < first)
         first = plan_write_cycle[i];
+    foreach (plan_read_cycle[i])
+      if (plan_read_cycle[i] < first)
+        first = plan_read_cycle[i];
     if (plan_update && plan_update_cycle < first)
       first = plan_update_cycle;
+    unread = error_unread(first);
+    plan_outcome = "";
     for (int unsigned at = first; at < read_cycle; at++) begin
-      if (plan_update && at == plan_update_cycle)
+      foreach (plan_read_cycle[i])
+        if (plan_read_cycle[i] == at)
+          unread = 0;
+      if (plan_update && at == plan_update_cycle) begin
         word = plan_update_word;
-      else
-        foreach (plan_write_cycle[i])
-          if (plan_write_cycle[i] == at)
+        unread = 1;
+      end
+      foreach (plan_write_cycle[i])
+        if (plan_write_cycle[i] == at) begin
+          if (!plan_write_strobe[i][3] || !plan_write_value[i][31])
+            plan_outcome = {plan_outcome, $sformatf(", write %0d no clear", i)};
+          else if (plan_update && at == plan_update_cycle)
+            plan_outcome = {plan_outcome, $sformatf(", clear %0d met by the update", i)};
+          else if (unread)
+            plan_outcome = {plan_outcome, $sformatf(", clear %0d blocked", i)};
+          else begin
             word = last_error_written(word, plan_write_value[i], plan_write_strobe[i]);
+            plan_outcome = {plan_outcome, $sformatf(", clear %0d acts", i)};
+          end
+        end
     end
     return word;
   endfunction
@@ -3067,26 +3155,32 @@
     wait_cycles(2);
   endtask
 
+  // A released update is read back, as software does before it clears.
   task automatic error_valid(string name);
-    if (!error_now[31])
+    if (!error_now[31]) begin
       release_error(name);
+      last_error_expect(error_now, {name, ", errored update read before the clear"});
+    end
   endtask
 
   // Errored updates held for the clear runs
   localparam int unsigned HeldErrors = 48;
 
-  task automatic hold_errors();
-    gcr_segment segments[$];
-    gcr_segment segment = random_header_segment(0);
-    int unsigned start = cycle;
-    for (int unsigned n = 0; n < HeldErrors; n++) begin
-      int unsigned slot = WindowSlots*10*n + pick(0, WindowSlots - 1);
+  function automatic void add_held_errors(gcr_segment segment, int unsigned first_slot,
+                                          int unsigned count);
+    for (int unsigned n = 0; n < count; n++) begin
+      int unsigned slot = first_slot + WindowSlots*10*n + pick(0, WindowSlots - 1);
       case (n % 3)
         0:       add_unit(segment, slot, pick(64, 400), UnitBadFcs, n);
         1:       add_unit(segment, slot, pick(1, 3));
         default: add_unit(segment, slot, pick(65, 400), UnitEarlyLast, 1);
       endcase
     end
+  endfunction
+
+  task automatic hold_segment(gcr_segment segment);
+    gcr_segment segments[$];
+    int unsigned start = cycle;
     segment.flushes[SegmentWindows] = 1;
     segments.push_back(segment);
     map_paced = 1;
@@ -3097,24 +3191,41 @@
     wait_cycles(40);
   endtask
 
-  // Writes back to back, reads taken first_read, first_read + 2, ... edges
-  // after the first write, and with update set the held update counted
-  // offset clk edges after the first write acts
-  task automatic clear_run(string name, logic [31:0] values[$], logic [3:0] strobes[$], bit update,
-                           int offset, int first_read, int reads);
+  task automatic hold_errors();
+    gcr_segment segment = random_header_segment(0);
+    add_held_errors(segment, 0, HeldErrors);
+    hold_segment(segment);
+  endtask
+
+  function automatic string edge_name(int offset);
+    if (offset == 0)
+      return "E";
+    return $sformatf("E%s%0d", (offset < 0) ? "-" : "+", (offset < 0) ? -offset : offset);
+  endfunction
+
+  // Writes back to back from the reg_clk edge E at which the first takes
+  // effect, LAST_ERROR reads taken at the given reg_clk edges from E
+  // (negative before it), and with update set the held update counted
+  // update_at clk edges after E. Every read is judged by the plan.
+  task automatic clear_run(string name, logic [31:0] values[$], logic [3:0] strobes[$],
+                           int reads[$], bit update, int update_at);
     int unsigned taken_cycle;
     int unsigned first_cycle;
     int unsigned read_cycle;
     int unsigned write_index[$];
     int unsigned read_index[$];
     int unsigned seen = updates_seen;
+    int          lead = ClearLead;
     logic [31:0] start = error_now;
     logic [31:0] value;
     logic [31:0] expected;
     int          response;
     int          edge_taken;
+    string       compared = "";
+    string       counted = "no update";
 
     plan_write_cycle.delete();
+    plan_read_cycle.delete();
     plan_write_value = values;
     plan_write_strobe = strobes;
     plan_update = update;
@@ -3124,17 +3235,34 @@
       plan_update_word = last_error_word(model.updates[0]);
     end
 
+    // The master takes one read at a time, two reg_clk edges apart at the
+    // closest. AW, W and the first AR wait long enough for the earliest read
+    // and for the release of the update.
+    foreach (reads[n])
+      if (n > 0 && reads[n] < reads[n - 1] + 2) begin
+        fail($sformatf("%s: reads planned at %s and %s", name, edge_name(2*reads[n - 1]),
+                       edge_name(2*reads[n])));
+        return;
+      end
+    if (reads.size() > 0 && -reads[0] > lead)
+      lead = -reads[0];
+    while (update && 2*(lead + 1) + update_at < 4)
+      lead++;
+
     next_register_edge(taken_cycle);
-    first_cycle = taken_cycle + 2*(ClearLead + 1);
+    first_cycle = taken_cycle + 2*(lead + 1);
     foreach (values[i])
       plan_write_cycle.push_back(first_cycle + 4*i + 1);
-    plan_update_cycle = first_cycle + 1 + offset;
+    foreach (reads[n])
+      plan_read_cycle.push_back(int'(first_cycle) + 2*reads[n]);
+    plan_update_cycle = int'(first_cycle) + update_at;
     if (update)
       map_release = plan_update_cycle - 1;
     foreach (values[i])
-      write_index.push_back(queue_write(RegLastError, values[i], strobes[i], (i == 0) ? ClearLead : 0));
-    for (int n = 0; n < reads; n++)
-      read_index.push_back(queue_read(RegLastError, (n == 0) ? ClearLead + first_read : 0));
+      write_index.push_back(queue_write(RegLastError, values[i], strobes[i], (i == 0) ? lead : 0));
+    foreach (reads[n])
+      read_index.push_back(queue_read(RegLastError, (n == 0) ? lead + reads[0]
+                                                             : reads[n] - reads[n - 1] - 2));
 
     foreach (write_index[i]) begin
       await_write(write_index[i], response, edge_taken);
@@ -3146,14 +3274,16 @@
     end
     foreach (read_index[n]) begin
       await_read(read_index[n], value, response, edge_taken);
-      read_cycle = first_cycle + 2*(first_read + 2*n);
+      read_cycle = plan_read_cycle[n];
       expected = planned_error(start, read_cycle);
+      compared = {compared, $sformatf(" %s %h", edge_name(2*reads[n]), value)};
       if (edge_cycle(edge_taken) != read_cycle)
         fail($sformatf("%s: read %0d taken at cycle %0d, planned %0d", name, n,
                        edge_cycle(edge_taken), read_cycle));
       else if (response != RespOkay || value !== expected)
-        fail($sformatf("%s: LAST_ERROR read %0d reg_clk edges after the clear reads %s, expected %s",
-                       name, first_read + 2*n, show_last_error(value), show_last_error(expected)));
+        fail($sformatf("%s: LAST_ERROR read at %s (write at E) reads %s, expected %s",
+                       name, edge_name(2*reads[n]), show_last_error(value),
+                       show_last_error(expected)));
     end
 
     while (update && updates_seen == seen && cycle < map_release + 8)
@@ -3164,12 +3294,16 @@
     wait_cycles(8);
     error_now = planned_error(start, cycle);
     last_error_expect(error_now, {name, ", settled"});
+    if (update)
+      counted = {"update counted at ", edge_name(update_at)};
+    $display("RESULT clear run, %s: reads%s, %s%s, settled %h", name, compared, counted,
+             plan_outcome, error_now);
   endtask
 
   task automatic clear_step(string name, logic [31:0] value, logic [3:0] strobe, bit update = 0,
                             int offset = 0);
     error_valid(name);
-    clear_run(name, '{value}, '{strobe}, update, offset, 1, 1);
+    clear_run(name, '{value}, '{strobe}, '{1}, update, offset + 1);
   endtask
 
   function automatic string meeting_name(int offset);
@@ -3233,7 +3367,7 @@
       at_rise++;
     if (update)
       expected = update_word;
-    else if (edge_taken > 0)
+    else if (edge_taken > 0 && !error_unread(edge_cycle(edge_taken) + 1))
       expected = last_error_written(error_now, 32'h8000_0000, 4'b1000);
     else
       expected = error_now;
@@ -3259,7 +3393,10 @@
     read_index = queue_read(RegLastError, 2);
     await_write(write_index, response, write_edge);
     await_read(read_index, value, read_response, read_edge);
-    expected = last_error_written(error_now, 32'h8000_0000, 4'b1000);
+    if (error_unread(edge_cycle(write_edge) + 1))
+      expected = error_now;
+    else
+      expected = last_error_written(error_now, 32'h8000_0000, 4'b1000);
     if (edge_cycle(write_edge) != reg_rise_cycle + 6 || read_edge != write_edge + 1)
       fail($sformatf("%s: write at cycle %0d and read at cycle %0d, reg_rst_n sampled high at %0d",
                      name, edge_cycle(write_edge), edge_cycle(read_edge), reg_rise_cycle));
@@ -3373,7 +3510,7 @@
       string name = $sformatf("two clears back to back, errored update %0d clk edges after the first",
                               offset);
       error_valid(name);
-      clear_run(name, '{32'hFFFF_FFFF, 32'h8000_0000}, '{4'hF, 4'b1000}, 1, offset, 2, 2);
+      clear_run(name, '{32'hFFFF_FFFF, 32'h8000_0000}, '{4'hF, 4'b1000}, '{2, 4}, 1, offset + 1);
     end
 
     // register reset alone
@@ -3408,7 +3545,6 @@
     start_segment(segments[1]);
     wait_cycles(pick(200, 1500));
     clear_after_register_reset("clear at the first edge after a register reset in mid-traffic");
-    model.write_last_error(32'h8000_0000, 4'b1000);
     finish_segments();
     last_error_expect(model.last_error, "after traffic beside a register reset");
 
@@ -3459,6 +3595,139 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // Clear after a read of LAST_ERROR
+  // ---------------------------------------------------------------------------
+
+  typedef struct {
+    string name;
+    int    reads[$];
+    int    update_at;
+  } read_case_t;
+
+  localparam int unsigned ReadErrors = 16;
+
+  // Each case holds one errored update and places it against the reads. The
+  // polls after E must show that update, with VALID 1 where it blocks the
+  // clear.
+  function automatic void read_cases(ref read_case_t cases[$]);
+    read_case_t entry;
+    cases.delete();
+    entry.name = "errored update at E-7, one clk edge after the read at E-8";
+    entry.reads = '{-4, 1, 3};
+    entry.update_at = -7;
+    cases.push_back(entry);
+    entry.name = "errored update at E-4, between the read at E-8 and the clear";
+    entry.update_at = -4;
+    cases.push_back(entry);
+    entry.name = "errored update at E-1, read at E-8";
+    entry.update_at = -1;
+    cases.push_back(entry);
+    entry.name = "errored update at the edge of the read at E-8";
+    entry.update_at = -8;
+    cases.push_back(entry);
+    entry.name = "errored update at E-9, one clk edge before the read at E-8";
+    entry.update_at = -9;
+    cases.push_back(entry);
+    entry.name = "read at the write's edge E, errored update at E-1";
+    entry.reads = '{0, 2, 4};
+    entry.update_at = -1;
+    cases.push_back(entry);
+    entry.name = "read at the write's edge E, errored update at E";
+    entry.update_at = 0;
+    cases.push_back(entry);
+    entry.name = "reads at E-12 and E-4, errored update at E-8 between them";
+    entry.reads = '{-6, -2, 1, 3};
+    entry.update_at = -8;
+    cases.push_back(entry);
+    entry.name = "reads at E-12 and E-4, errored update at the edge of the later read";
+    entry.update_at = -4;
+    cases.push_back(entry);
+    entry.name = "reads at E-12 and E-4, errored update at E-11 after the earlier read";
+    entry.update_at = -11;
+    cases.push_back(entry);
+  endfunction
+
+  task automatic test_clear_after_read();
+    gcr_segment  segments[$];
+    gcr_segment  segment;
+    read_case_t  cases[$];
+    string       counters;
+
+    set_stalls(0, 0, 0, 0);
+    pulse_core_reset();
+    wait_cycles(10);
+    clear_reset_seen();
+    error_now = model.last_error;
+
+    // units of length 2 in slots 100 and 400, then held errors of each kind
+    segment = random_header_segment(0);
+    add_unit(segment, 100, 2);
+    add_unit(segment, 400, 2);
+    add_held_errors(segment, 480, ReadErrors);
+    hold_segment(segment);
+
+    // no read of LAST_ERROR since the core reset
+    release_error("clear with no read since the core reset");
+    if (error_now !== 32'h8000_2064)
+      fail($sformatf("update of slot 100 gives LAST_ERROR %s, expected 80002064",
+                     show_last_error(error_now)));
+    clear_run("clear with no read since the core reset", '{32'h8000_0000}, '{4'b1000}, '{1, 3}, 0,
+              0);
+
+    // Read at E-8, clear at E, and the update of slot 400 sent at E-1 and
+    // counted at E. Release 1.7 read 00002190 here.
+    if (error_waits("update of slot 400") &&
+        last_error_word(model.updates[0]) !== 32'h8000_2190)
+      fail($sformatf("update of slot 400 gives LAST_ERROR %s, expected 80002190",
+                     show_last_error(last_error_word(model.updates[0]))));
+    clear_run("errored update counted at E, read at E-8", '{32'h8000_0000}, '{4'b1000},
+              '{-4, 1, 3, 5, 7}, 1, 0);
+    if (error_now !== 32'h8000_2190)
+      fail($sformatf("errored update counted at E, read at E-8: planned %s, expected 80002190",
+                     show_last_error(error_now)));
+    reg_expect(RegLengthErrors, 2, '1, "LENGTH_ERRORS after the update of slot 400");
+    error_counters_expect("errored update counted at E, read at E-8", counters);
+    $display("RESULT errored update counted at E, read at E-8: %s", counters);
+
+    // reads and updates around the clear
+    read_cases(cases);
+    foreach (cases[i]) begin
+      clear_run(cases[i].name, '{32'h8000_0000}, '{4'b1000}, cases[i].reads, 1,
+                cases[i].update_at);
+      error_counters_expect(cases[i].name, counters);
+      $display("RESULT %s: %s", cases[i].name, counters);
+    end
+
+    // A blocked clear is written again after a read at its edge.
+    clear_run("clear blocked by an update at E, read and second clear at E+4",
+              '{32'h8000_0000, 32'h8000_0000}, '{4'b1000, 4'b1000}, '{-4, 2, 4}, 1, 0);
+    error_counters_expect("second clear after a blocked one", counters);
+    $display("RESULT second clear after a blocked one: %s", counters);
+
+    // the rest of the held updates
+    if (model.updates.size() == 0)
+      fail("the cases took every held update");
+    map_paced = 0;
+    wait_drained();
+    check_counters();
+    last_error_expect(model.last_error, "after the held updates of the read cases");
+
+    // clear before and after the errored updates are read, with the model
+    segments.push_back(error_segment());
+    run_segments(segments);
+    wait_drained();
+    check_counters();
+    last_error_write(32'h8000_0000);
+    if (!model.last_error[31])
+      fail("model clears VALID with errored updates not yet read");
+    last_error_expect(model.last_error, "clear with errored updates not yet read");
+    last_error_write(32'h8000_0000);
+    if (model.last_error[31])
+      fail("model keeps VALID after a read of every errored update");
+    last_error_expect(model.last_error, "clear after a read");
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Run selection
   // ---------------------------------------------------------------------------
 
@@ -3490,6 +3759,7 @@
       "registers":     begin
                          test_registers();
                          test_error_clear();
+                         test_clear_after_read();
                        end
       "segments":      test_segments();
       "random_mixed":  test_random_mixed();
