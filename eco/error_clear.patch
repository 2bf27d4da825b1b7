Clearable VALID of LAST_ERROR and the revision in ID (release 1.7), stacked
after eco/last_error.patch, eco/drain_priority.patch and
eco/clock_gating.patch. A write of 1 to bit 31 of LAST_ERROR, with byte lane
3 enabled, clears VALID at the next core edge unless an errored update is
counted there, and ID reads 0x47435202. The change is made in metal alone
with the spare cells of release 1.6. The plan and its derivation are in the
specification, section 18.

--- a/model/gcr_model_pkg.sv
+++ b/model/gcr_model_pkg.sv
@@ -121,6 +121,20 @@
   endfunction
 
   // ---------------------------------------------------------------------------
+  // Registers
+  // ---------------------------------------------------------------------------
+
+  localparam logic [31:0] BlockId = 32'h4743_5202;
+
+  // LAST_ERROR after a write to it
+  function automatic logic [31:0] last_error_written(logic [31:0] word, logic [31:0] value,
+                                                     logic [3:0] strobe);
+    if (strobe[3] && value[31])
+      word[31] = 1'b0;
+    return word;
+  endfunction
+
+  // ---------------------------------------------------------------------------
   // Packer model
   // ---------------------------------------------------------------------------
 
@@ -312,6 +326,11 @@
       end
     endfunction
 
+    // Write to LAST_ERROR with no errored update near it
+    function void write_last_error(logic [31:0] value, logic [3:0] strobe);
+      last_error = last_error_written(last_error, value, strobe);
+    endfunction
+
     // Whole segment, FLUSH commands before each window
     function void run_segment(gcr_segment segment);
       for (int unsigned w = 0; w <= SegmentWindows; w++) begin
--- a/rtl/gcr_registers.sv
+++ b/rtl/gcr_registers.sv
@@ -49,7 +49,7 @@
   input  logic        update_parity
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h4743_5201;
+  localparam logic [31:0] BLOCK_ID = 32'h4743_5202;
   localparam logic [1:0]  OKAY     = 2'b00;
   localparam logic [1:0]  SLVERR   = 2'b10;
 
@@ -106,6 +106,19 @@
 
   logic [14:0] last_error;
   logic        last_error_valid;
+  logic        clear_request;
+  logic        clear_armed;
+  logic        error_clear;
+
+  // A clear of VALID is held in clear_request for one register cycle, which
+  // spans two core edges. clear_armed passes only the first of them, so a
+  // clear acts at exactly one core edge, and a register reset, which only
+  // lowers the request, never issues one.
+  always_ff @(posedge clk) begin
+    clear_armed <= ~clear_request;
+  end
+
+  assign error_clear = clear_request & clear_armed;
 
   always_ff @(posedge clk) begin
     if (core_reset) begin
@@ -114,6 +127,8 @@
     end else if (update_crc_error | update_length_error) begin
       last_error       <= {update_parity, update_length_error, update_crc_error, update_slot};
       last_error_valid <= 1'b1;
+    end else if (error_clear) begin
+      last_error_valid <= 1'b0;
     end
   end
 
@@ -168,6 +183,7 @@
   logic        write_unit_size;
   logic        write_page_base;
   logic        write_segment_id;
+  logic        clear_command;
 
   assign start_command    = write_now & (write_address == CONTROL_WORD) & write_strobe[0] & write_data[0];
   assign flush_command    = write_now & (write_address == CONTROL_WORD) & write_strobe[0] & write_data[1];
@@ -177,6 +193,7 @@
   assign write_unit_size  = write_now & (write_address == UNIT_SIZE_WORD);
   assign write_page_base  = write_now & (write_address == PAGE_BASE_WORD);
   assign write_segment_id = write_now & (write_address == SEGMENT_ID_WORD);
+  assign clear_command    = write_now & (write_address == LAST_ERROR_WORD) & write_strobe[3] & write_data[31];
 
   always_ff @(posedge reg_clk) begin
     if (reg_reset) begin
@@ -246,6 +263,13 @@
     end
   end
 
+  always_ff @(posedge reg_clk) begin
+    if (reg_reset)
+      clear_request <= 1'b0;
+    else
+      clear_request <= clear_command;
+  end
+
   // The core copies these when it sees the START toggle, so later writes to
   // the parameter registers cannot reach a segment already started.
   always_ff @(posedge reg_clk) begin
--- a/tb/gcr_packer_tb.sv
+++ b/tb/gcr_packer_tb.sv
@@ -155,7 +155,7 @@
   localparam logic [11:0] RegOpenPage     = 12'h034;
   localparam logic [11:0] RegLastError    = 12'h038;
 
-  localparam logic [31:0] IdValue         = 32'h4743_5201;
+  localparam logic [31:0] IdValue         = BlockId;
   localparam logic [31:0] CommandStart    = 32'h1;
   localparam logic [31:0] CommandFlush    = 32'h2;
 
@@ -516,13 +516,19 @@
   int unsigned map_stall = 0;
   bit          map_hold = 0;
 
+  // While map_paced is set, map_ready is high only at the edge of cycle
+  // map_release, so that an errored update is counted at a chosen edge.
+  bit          map_paced = 0;
+  int unsigned map_release = 0;
+
   always @(posedge clk) begin
     bit end_hold;
     bit drain_held;
     end_hold = page_end_hold();
     drain_held = drain_hold();
     dst_tready <= core_offer || (!dst_hold && !chance(dst_stall) && !end_hold && !drain_held);
-    map_ready <= core_offer || (!map_hold && !chance(map_stall) && !error_holding());
+    map_ready <= core_offer || (map_paced ? cycle + 1 == map_release :
+                                !map_hold && !chance(map_stall) && !error_holding());
   end
 
   // ---------------------------------------------------------------------------
@@ -692,6 +698,8 @@
   bit          map_waiting = 0;
   logic [63:0] map_held;
   logic [63:0] map_expected;
+  int unsigned map_taken_cycle = 0;
+  logic [63:0] map_taken = 0;
 
   always @(posedge clk) begin
     if (core_held) begin
@@ -707,6 +715,8 @@
         else begin
           map_expected = model.updates.pop_front();
           note_error_update(map_expected);
+          map_taken_cycle = cycle;
+          map_taken = map_data;
           if (map_data !== map_expected)
             fail($sformatf("mapping update: %s, expected %s", show_update(map_data),
                            show_update(map_expected)));
@@ -2298,7 +2308,7 @@
       reg_expect(address, 0, '1, "counter after write");
     end
     last_error_write(32'hFFFF_FFFF);
-    last_error_expect(0, "after a write");
+    last_error_expect(0, "after a write of all ones with VALID at 0");
     foreach (unmapped[i]) begin
       reg_write(unmapped[i], 32'hFFFF_FFFF);
       reg_expect(unmapped[i], 0, '1, "unmapped after write");
@@ -2634,6 +2644,7 @@
     write_access(RegLastError, value, response, taken, 0, 0, 0);
     if (response != RespOkay)
       fail($sformatf("write of %h to LAST_ERROR: response %0d", value, response));
+    model.write_last_error(value, 4'hF);
   endtask
 
   // With the watch on, map_ready is held low after every update with an error
@@ -2820,12 +2831,12 @@
     int          last_quiet[$];
     int          boundary_reads[$];
 
-    // read only, and no alias on the address bits
+    // writes with bit 31 at 0, and no alias on the address bits
     run_error_segment();
     previous = model.last_error;
     last_error_write(32'h0000_0000);
-    last_error_write(32'hFFFF_FFFF);
-    last_error_expect(previous, "after writes");
+    last_error_write(32'h7FFF_FFFF);
+    last_error_expect(previous, "after writes with bit 31 at 0");
     foreach (beside[i])
       reg_expect(beside[i], 0, '1, "unmapped beside LAST_ERROR");
 
@@ -2833,6 +2844,10 @@
     pulse_reg_reset();
     last_error_expect(previous, "after a register reset");
 
+    // clear of VALID alone
+    last_error_write(32'hFFFF_FFFF);
+    last_error_expect({1'b0, previous[30:0]}, "after a write of all ones");
+
     // Core reset alone. Each step is run twice with the same timing, first
     // reading STATUS and then LAST_ERROR, so that LAST_ERROR is judged at
     // each edge by CORE_IN_RESET at that edge.
@@ -2908,6 +2923,542 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // Clear of LAST_ERROR
+  // ---------------------------------------------------------------------------
+
+  // clk cycle of the first edge at which each reset pin is sampled low, and
+  // of the first at which it is sampled high again
+  int unsigned core_fall_cycle = 0;
+  int unsigned core_rise_cycle = 0;
+  int unsigned reg_fall_cycle = 0;
+  int unsigned reg_rise_cycle = 0;
+
+  always @(posedge clk) begin
+    if (rst_n === 1'b0 && core_sync[0] === 1'b1)
+      core_fall_cycle = cycle;
+    if (rst_n === 1'b1 && core_sync[0] === 1'b0)
+      core_rise_cycle = cycle;
+  end
+
+  always @(posedge reg_clk) begin
+    if (reg_rst_n === 1'b0 && reg_sync[0] === 1'b1)
+      reg_fall_cycle = cycle;
+    if (reg_rst_n === 1'b1 && reg_sync[0] === 1'b0)
+      reg_rise_cycle = cycle;
+  end
+
+  // Requests queued together are taken by the master at its next edge.
+  function automatic int unsigned queue_write(logic [11:0] address, logic [31:0] value,
+                                              logic [3:0] strobe, int delay);
+    write_request_t request;
+    request.address = address;
+    request.value = value;
+    request.strobe = strobe;
+    request.aw_delay = delay;
+    request.w_delay = delay;
+    request.b_delay = 0;
+    write_queue.push_back(request);
+    writes_issued++;
+    return writes_issued - 1;
+  endfunction
+
+  function automatic int unsigned queue_read(logic [11:0] address, int delay);
+    read_request_t request;
+    request.address = address;
+    request.ar_delay = delay;
+    request.r_delay = 0;
+    read_queue.push_back(request);
+    reads_issued++;
+    return reads_issued - 1;
+  endfunction
+
+  task automatic await_write(int unsigned index, output int response, output int edge_taken);
+    while (write_results.size() <= index)
+      @(posedge reg_clk);
+    response = write_results[index];
+    edge_taken = write_edges[index];
+  endtask
+
+  task automatic await_read(int unsigned index, output logic [31:0] value, output int response,
+                            output int edge_taken);
+    while (read_results.size() <= index)
+      @(posedge reg_clk);
+    value = read_values[index];
+    response = read_results[index];
+    edge_taken = read_edges[index];
+  endtask
+
+  function automatic int unsigned edge_cycle(int edge_taken);
+    return (edge_taken > 0) ? reg_edge_cycle[edge_taken - 1] : 0;
+  endfunction
+
+  // clk cycle of the edge at which requests queued now are taken
+  task automatic next_register_edge(output int unsigned taken_cycle);
+    @(posedge reg_clk);
+    @(negedge clk);
+    taken_cycle = reg_edge_cycle[reg_edge - 1] + 2;
+  endtask
+
+  task automatic wait_register_port();
+    while (reg_offer || reg_held)
+      @(posedge reg_clk);
+    wait_cycles(8);
+  endtask
+
+  // AW and W of a clear wait ClearLead edges, so that an update can still
+  // be released ahead of the clear's own edge.
+  localparam int ClearLead = 3;
+
+  // LAST_ERROR as the clear runs expect it
+  logic [31:0] error_now = 0;
+
+  // Planned events of a clear run, by the clk cycle at which each acts
+  int unsigned plan_write_cycle[$];
+  logic [31:0] plan_write_value[$];
+  logic [3:0]  plan_write_strobe[$];
+  bit          plan_update = 0;
+  int unsigned plan_update_cycle = 0;
+  logic [31:0] plan_update_word = 0;
+
+  // LAST_ERROR read at the edge of cycle read_cycle. An update counted at
+  // the edge at which a clear acts wins.
+  function automatic logic [31:0] planned_error(logic [31:0] start, int unsigned read_cycle);
+    logic [31:0] word = start;
+    int unsigned first = read_cycle;
+    foreach (plan_write_cycle[i])
+      if (plan_write_cycle[i] < first)
+        first = plan_write_cycle[i];
+    if (plan_update && plan_update_cycle < first)
+      first = plan_update_cycle;
+    for (int unsigned at = first; at < read_cycle; at++) begin
+      if (plan_update && at == plan_update_cycle)
+        word = plan_update_word;
+      else
+        foreach (plan_write_cycle[i])
+          if (plan_write_cycle[i] == at)
+            word = last_error_written(word, plan_write_value[i], plan_write_strobe[i]);
+    end
+    return word;
+  endfunction
+
+  function automatic bit error_waits(string name);
+    if (model.updates.size() == 0 || model.updates[0][63:62] == 2'b00) begin
+      fail($sformatf("%s: no errored update waits", name));
+      return 0;
+    end
+    return 1;
+  endfunction
+
+  // Held update taken at once
+  task automatic release_error(string name);
+    int unsigned seen = updates_seen;
+    int unsigned start = cycle;
+    if (!error_waits(name))
+      return;
+    @(negedge clk);
+    while (map_valid !== 1'b1 && cycle - start < 1000)
+      @(negedge clk);
+    map_release = cycle + 1;
+    while (updates_seen == seen && cycle - start < 1000)
+      @(negedge clk);
+    if (updates_seen != seen + 1)
+      fail($sformatf("%s: held update not taken", name));
+    error_now = last_error_word(map_taken);
+    wait_cycles(2);
+  endtask
+
+  task automatic error_valid(string name);
+    if (!error_now[31])
+      release_error(name);
+  endtask
+
+  // Errored updates held for the clear runs
+  localparam int unsigned HeldErrors = 48;
+
+  task automatic hold_errors();
+    gcr_segment segments[$];
+    gcr_segment segment = random_header_segment(0);
+    int unsigned start = cycle;
+    for (int unsigned n = 0; n < HeldErrors; n++) begin
+      int unsigned slot = WindowSlots*10*n + pick(0, WindowSlots - 1);
+      case (n % 3)
+        0:       add_unit(segment, slot, pick(64, 400), UnitBadFcs, n);
+        1:       add_unit(segment, slot, pick(1, 3));
+        default: add_unit(segment, slot, pick(65, 400), UnitEarlyLast, 1);
+      endcase
+    end
+    segment.flushes[SegmentWindows] = 1;
+    segments.push_back(segment);
+    map_paced = 1;
+    map_release = 0;
+    run_segments(segments);
+    while (src_next < src_beats.size() && cycle - start < 100000)
+      @(posedge clk);
+    wait_cycles(40);
+  endtask
+
+  // Writes back to back, reads taken first_read, first_read + 2, ... edges
+  // after the first write, and with update set the held update counted
+  // offset clk edges after the first write acts
+  task automatic clear_run(string name, logic [31:0] values[$], logic [3:0] strobes[$], bit update,
+                           int offset, int first_read, int reads);
+    int unsigned taken_cycle;
+    int unsigned first_cycle;
+    int unsigned read_cycle;
+    int unsigned write_index[$];
+    int unsigned read_index[$];
+    int unsigned seen = updates_seen;
+    logic [31:0] start = error_now;
+    logic [31:0] value;
+    logic [31:0] expected;
+    int          response;
+    int          edge_taken;
+
+    plan_write_cycle.delete();
+    plan_write_value = values;
+    plan_write_strobe = strobes;
+    plan_update = update;
+    if (update) begin
+      if (!error_waits(name))
+        return;
+      plan_update_word = last_error_word(model.updates[0]);
+    end
+
+    next_register_edge(taken_cycle);
+    first_cycle = taken_cycle + 2*(ClearLead + 1);
+    foreach (values[i])
+      plan_write_cycle.push_back(first_cycle + 4*i + 1);
+    plan_update_cycle = first_cycle + 1 + offset;
+    if (update)
+      map_release = plan_update_cycle - 1;
+    foreach (values[i])
+      write_index.push_back(queue_write(RegLastError, values[i], strobes[i], (i == 0) ? ClearLead : 0));
+    for (int n = 0; n < reads; n++)
+      read_index.push_back(queue_read(RegLastError, (n == 0) ? ClearLead + first_read : 0));
+
+    foreach (write_index[i]) begin
+      await_write(write_index[i], response, edge_taken);
+      if (response != RespOkay)
+        fail($sformatf("%s: write %0d answered %0d", name, i, response));
+      if (edge_cycle(edge_taken) != first_cycle + 4*i)
+        fail($sformatf("%s: write %0d took effect at cycle %0d, planned %0d", name, i,
+                       edge_cycle(edge_taken), first_cycle + 4*i));
+    end
+    foreach (read_index[n]) begin
+      await_read(read_index[n], value, response, edge_taken);
+      read_cycle = first_cycle + 2*(first_read + 2*n);
+      expected = planned_error(start, read_cycle);
+      if (edge_cycle(edge_taken) != read_cycle)
+        fail($sformatf("%s: read %0d taken at cycle %0d, planned %0d", name, n,
+                       edge_cycle(edge_taken), read_cycle));
+      else if (response != RespOkay || value !== expected)
+        fail($sformatf("%s: LAST_ERROR read %0d reg_clk edges after the clear reads %s, expected %s",
+                       name, first_read + 2*n, show_last_error(value), show_last_error(expected)));
+    end
+
+    while (update && updates_seen == seen && cycle < map_release + 8)
+      @(negedge clk);
+    if (update && (updates_seen != seen + 1 || map_taken_cycle != map_release))
+      fail($sformatf("%s: held update taken at cycle %0d, planned %0d", name, map_taken_cycle,
+                     map_release));
+    wait_cycles(8);
+    error_now = planned_error(start, cycle);
+    last_error_expect(error_now, {name, ", settled"});
+  endtask
+
+  task automatic clear_step(string name, logic [31:0] value, logic [3:0] strobe, bit update = 0,
+                            int offset = 0);
+    error_valid(name);
+    clear_run(name, '{value}, '{strobe}, update, offset, 1, 1);
+  endtask
+
+  function automatic string meeting_name(int offset);
+    if (offset == 0)
+      return "clear and an errored update at the same clk edge";
+    return $sformatf("errored update %0d clk edge%s %s the clear", (offset < 0) ? -offset : offset,
+                     (offset == 1 || offset == -1) ? "" : "s", (offset < 0) ? "before" : "after");
+  endfunction
+
+  // Register reset pin falling offset edges after a clear is queued. With
+  // update set, the held update is counted where the clear acts, so VALID
+  // must end at 1 whatever the reset does to the clear.
+  task automatic clear_beside_register_reset(int offset, bit update, ref int unsigned at_rise);
+    string       name;
+    int          reset_edge;
+    int unsigned taken_cycle;
+    int unsigned first_cycle;
+    int unsigned index;
+    int unsigned seen;
+    int          response;
+    int          edge_taken;
+    logic [31:0] update_word;
+    logic [31:0] expected;
+
+    name = "clear beside a register reset";
+    error_valid(name);
+    if (update) begin
+      if (!error_waits(name))
+        return;
+      update_word = last_error_word(model.updates[0]);
+    end
+    seen = updates_seen;
+
+    next_register_edge(taken_cycle);
+    first_cycle = taken_cycle + 2*(ClearLead + 1);
+    if (update)
+      map_release = first_cycle;
+    index = queue_write(RegLastError, 32'h8000_0000, 4'b1000, ClearLead);
+    repeat (offset) @(posedge reg_clk);
+    pulse_reg_reset();
+    await_write(index, response, edge_taken);
+    wait_register_port();
+
+    // edge 1 is the first with the pin sampled low
+    reset_edge = (int'(edge_cycle(edge_taken)) - int'(reg_fall_cycle)) / 2 + 1;
+    if (edge_taken < 0)
+      name = "clear dropped by a register reset";
+    else if (reset_edge > 0)
+      name = $sformatf("clear at edge %0d of a register reset", reset_edge);
+    else
+      name = $sformatf("clear %0d reg_clk edges before a register reset", 1 - reset_edge);
+    if (update)
+      name = {name, ", errored update at the clear's edge"};
+    if (response == RespSlverr || (edge_taken > 0 && edge_cycle(edge_taken) != first_cycle))
+      fail($sformatf("%s: response %0d at cycle %0d, planned %0d", name, response,
+                     edge_cycle(edge_taken), first_cycle));
+    if (update && (updates_seen != seen + 1 || map_taken_cycle != first_cycle))
+      fail($sformatf("%s: held update taken at cycle %0d, planned %0d", name, map_taken_cycle,
+                     first_cycle));
+    if (edge_taken > 0 && reset_edge == 2)
+      at_rise++;
+    if (update)
+      expected = update_word;
+    else if (edge_taken > 0)
+      expected = last_error_written(error_now, 32'h8000_0000, 4'b1000);
+    else
+      expected = error_now;
+    last_error_expect(expected, name);
+    error_now = expected;
+  endtask
+
+  // Clear at the first edge that takes a transfer after a register reset
+  // (edge k + 3), read at the next edge
+  task automatic clear_after_register_reset(string name);
+    int unsigned write_index;
+    int unsigned read_index;
+    int          response;
+    int          read_response;
+    int          write_edge;
+    int          read_edge;
+    logic [31:0] value;
+    logic [31:0] expected;
+
+    error_valid(name);
+    pulse_reg_reset();
+    write_index = queue_write(RegLastError, 32'h8000_0000, 4'b1000, 0);
+    read_index = queue_read(RegLastError, 2);
+    await_write(write_index, response, write_edge);
+    await_read(read_index, value, read_response, read_edge);
+    expected = last_error_written(error_now, 32'h8000_0000, 4'b1000);
+    if (edge_cycle(write_edge) != reg_rise_cycle + 6 || read_edge != write_edge + 1)
+      fail($sformatf("%s: write at cycle %0d and read at cycle %0d, reg_rst_n sampled high at %0d",
+                     name, edge_cycle(write_edge), edge_cycle(read_edge), reg_rise_cycle));
+    else if (response != RespOkay || read_response != RespOkay || value !== expected)
+      fail($sformatf("%s: response %0d, LAST_ERROR at the next reg_clk edge reads %s, expected %s",
+                     name, response, show_last_error(value), show_last_error(expected)));
+    error_now = expected;
+  endtask
+
+  // Clear and STATUS read at one edge, core reset pin falling offset edges
+  // later (earlier for a negative offset)
+  task automatic clear_beside_core_reset(int offset, ref int unsigned in_reset);
+    string       name;
+    int          reset_edge;
+    int unsigned write_index;
+    int unsigned read_index;
+    int          response;
+    int          read_response;
+    int          write_edge;
+    int          read_edge;
+    logic [31:0] status;
+
+    run_error_segment();
+    fork
+      begin
+        repeat ((offset < 0) ? -offset : 0) @(posedge reg_clk);
+        @(negedge clk);
+        write_index = queue_write(RegLastError, 32'hFFFF_FFFF, 4'hF, 0);
+        read_index = queue_read(RegStatus, 0);
+        await_write(write_index, response, write_edge);
+        await_read(read_index, status, read_response, read_edge);
+      end
+      begin
+        repeat ((offset > 0) ? offset : 0) @(posedge reg_clk);
+        pulse_core_reset();
+      end
+    join
+    reset_edge = int'(edge_cycle(write_edge)) - int'(core_fall_cycle);
+    if (status[StatusCoreInReset])
+      name = $sformatf("clear while CORE_IN_RESET is 1, %0d clk edges into a core reset", reset_edge);
+    else if (reset_edge < 0)
+      name = $sformatf("clear %0d clk edges before a core reset", -reset_edge);
+    else
+      name = $sformatf("clear %0d clk edges into a core reset", reset_edge);
+    if (write_edge != read_edge)
+      fail($sformatf("%s: write at edge %0d, STATUS read at %0d", name, write_edge, read_edge));
+    in_reset += status[StatusCoreInReset];
+    if (response != RespOkay)
+      fail($sformatf("%s: clear answered %0d, expected OKAY", name, response));
+    wait_status(StatusCoreInReset, 0);
+    last_error_expect(0, name);
+    clear_reset_seen();
+  endtask
+
+  // Clear and STATUS read as the core reset pin rises
+  task automatic clear_after_core_reset(int lead, ref int unsigned in_reset,
+                                      ref int unsigned after_reset);
+    string       name;
+    int unsigned write_index;
+    int unsigned read_index;
+    int          response;
+    int          read_response;
+    int          write_edge;
+    int          read_edge;
+    logic [31:0] status;
+
+    pulse_core_reset();
+    @(negedge clk);
+    write_index = queue_write(RegLastError, 32'hFFFF_FFFF, 4'hF, lead);
+    read_index = queue_read(RegStatus, lead);
+    await_write(write_index, response, write_edge);
+    await_read(read_index, status, read_response, read_edge);
+    name = $sformatf("clear %0d clk edges after rst_n is sampled high (CORE_IN_RESET %0d)",
+                     int'(edge_cycle(write_edge)) - int'(core_rise_cycle), status[StatusCoreInReset]);
+    if (write_edge != read_edge)
+      fail($sformatf("%s: write at edge %0d, STATUS read at %0d", name, write_edge, read_edge));
+    in_reset += status[StatusCoreInReset];
+    after_reset += !status[StatusCoreInReset];
+    if (response != RespOkay)
+      fail($sformatf("%s: clear answered %0d, expected OKAY", name, response));
+    wait_status(StatusCoreInReset, 0);
+    last_error_expect(0, name);
+    clear_reset_seen();
+  endtask
+
+  task automatic test_error_clear();
+    gcr_segment  segments[$];
+    gcr_segment  next[$];
+    int unsigned at_rise = 0;
+    int unsigned in_reset = 0;
+    int unsigned after_reset = 0;
+    int          response;
+    int          write_edge;
+
+    set_stalls(0, 0, 0, 0);
+    error_now = model.last_error;
+    hold_errors();
+
+    // next edge, strobes and data
+    clear_step("clear with no errored update near it", 32'h8000_0000, 4'b1000);
+    clear_step("write of 1 to bit 31 with axil_wstrb 0111", 32'hFFFF_FFFF, 4'b0111);
+    clear_step("write of 0x7FFFFFFF", 32'h7FFF_FFFF, 4'hF);
+    clear_step("write with every bit set", 32'hFFFF_FFFF, 4'hF);
+
+    // clear and errored update near one edge
+    for (int offset = -2; offset <= 2; offset++)
+      clear_step(meeting_name(offset), 32'h8000_0000, 4'b1000, 1, offset);
+
+    // two clears back to back
+    for (int offset = 0; offset <= 4; offset += 2) begin
+      string name = $sformatf("two clears back to back, errored update %0d clk edges after the first",
+                              offset);
+      error_valid(name);
+      clear_run(name, '{32'hFFFF_FFFF, 32'h8000_0000}, '{4'hF, 4'b1000}, 1, offset, 2, 2);
+    end
+
+    // register reset alone
+    error_valid("register reset alone with VALID at 1");
+    pulse_reg_reset();
+    wait_register_port();
+    last_error_expect(error_now, "register reset alone with VALID at 1");
+    for (int offset = 0; offset < 8; offset++)
+      clear_beside_register_reset(offset, 1, at_rise);
+    for (int offset = 0; offset < 8; offset++)
+      clear_beside_register_reset(offset, 0, at_rise);
+    $display("RESULT clears beside register resets: %0d taken at the edge at which the reset rises",
+             at_rise);
+    if (at_rise == 0)
+      fail("no clear taken at the edge at which the register reset rises");
+    clear_after_register_reset("clear at the first edge after a register reset");
+
+    // the rest of the held updates
+    if (model.updates.size() == 0)
+      fail("the clear runs took every held update");
+    map_paced = 0;
+    wait_drained();
+    check_counters();
+    last_error_expect(model.last_error, "after the held updates");
+    error_now = model.last_error;
+
+    // register reset in mid-traffic
+    set_stalls(10, 10, 10, 10);
+    two_segments(segments);
+    queue_segments(segments);
+    start_segment(segments[0]);
+    start_segment(segments[1]);
+    wait_cycles(pick(200, 1500));
+    clear_after_register_reset("clear at the first edge after a register reset in mid-traffic");
+    model.write_last_error(32'h8000_0000, 4'b1000);
+    finish_segments();
+    last_error_expect(model.last_error, "after traffic beside a register reset");
+
+    // core reset with a clear in flight, and clears after it
+    for (int offset = -3; offset <= 4; offset++)
+      clear_beside_core_reset(offset, in_reset);
+    for (int lead = 0; lead < 4; lead++)
+      clear_after_core_reset(lead, in_reset, after_reset);
+    $display("RESULT clears beside core resets: %0d with CORE_IN_RESET 1, %0d after it", in_reset,
+             after_reset);
+    if (in_reset == 0 || after_reset == 0)
+      fail("clears beside core resets not taken both in and after reset");
+    run_error_segment();
+
+    // core reset in mid-traffic
+    segments.delete();
+    segments.push_back(random_segment(0, 30, 20));
+    segments.push_back(random_segment(1, 8, 20));
+    queue_segments(segments);
+    start_segment(segments[0]);
+    start_segment(segments[1]);
+    next.delete();
+    next.push_back(error_segment());
+    next.push_back(random_segment(1, 8, 20));
+    next[0].flushes[SegmentWindows] = 0;
+    next[1].flushes[SegmentWindows] = 1;
+    wait_cycles(pick(300, 2500));
+    fork
+      pulse_core_reset();
+      begin
+        repeat (pick(0, 4)) @(posedge reg_clk);
+        write_access(RegLastError, 32'hFFFF_FFFF, response, write_edge, 0, 0, 0);
+        if (response != RespOkay)
+          fail($sformatf("clear beside a core reset in mid-traffic: response %0d", response));
+      end
+    join
+    clear_after_core_reset(0, in_reset, after_reset);
+    program_segment(next[0]);
+    queue_segments(next);
+    start_checked();
+    start_segment(next[1]);
+    finish_segments();
+    last_error_expect(model.last_error, "after traffic beside a core reset");
+    if (!model.last_error[31])
+      fail("no errored update after the core reset in mid-traffic");
+    last_error_write(32'hFFFF_FFFF);
+    last_error_expect(model.last_error, "clear after traffic beside a core reset");
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Run selection
   // ---------------------------------------------------------------------------
 
@@ -2936,7 +3487,10 @@
       "backpressure":  test_backpressure();
       "flush":         test_flush();
       "resets":        test_resets();
-      "registers":     test_registers();
+      "registers":     begin
+                         test_registers();
+                         test_error_clear();
+                       end
       "segments":      test_segments();
       "random_mixed":  test_random_mixed();
       default:         fail($sformatf("no run named %s", test_name));
