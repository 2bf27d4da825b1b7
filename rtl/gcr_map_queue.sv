// ============================================================================
// gcr_map_queue.sv
// Mapping-update queue with verdict merge and prefetch
// ============================================================================

module gcr_map_queue (
  input  logic        clk,
  input  logic        reset,
  input  logic [1:0]  map_reset,
  input  logic        scan_en,

  input  logic        entry_push,
  input  logic [61:0] entry_data,
  output logic        entry_free,

  input  logic        verdict_valid,
  input  logic        verdict_crc_error,
  input  logic        verdict_length_error,

  output logic        map_valid,
  output logic [63:0] map_data,
  input  logic        map_ready,

  output logic        empty,
  output logic        update_sent,
  output logic        update_crc_error,
  output logic        update_length_error
);

  localparam logic [2:0] PREFETCH_SLOTS = 3'd5;

  // --------------------------------------------------------------------------
  // Pointers and occupancy
  // --------------------------------------------------------------------------

  // Entries are pushed at write_pointer when the planner issues a unit. The
  // verdict of entry k arrives later and in order, at verdict_pointer. An
  // entry is fetched from the macros at read_pointer once its verdict is in.

  logic [8:0] write_pointer;
  logic [8:0] verdict_pointer;
  logic [8:0] read_pointer;
  logic [8:0] occupancy;
  logic [8:0] occupancy_up;
  logic [8:0] occupancy_down;
  logic [2:0] reserved;
  logic       fetch;
  logic       pop;

  assign entry_free = ~occupancy[8];
  assign empty      = occupancy == 9'd0;

  // A pop is known late in the cycle, so it only picks among the occupancy
  // and its neighbours. They are written bit by bit, because synthesis folds
  // a select between two sums into the carry of one adder.
  always_comb begin
    logic ones_below;
    logic zeros_below;
    ones_below  = 1'b1;
    zeros_below = 1'b1;
    for (int i = 0; i < 9; i++) begin
      occupancy_up[i]   = occupancy[i] ^ ones_below;
      occupancy_down[i] = occupancy[i] ^ zeros_below;
      ones_below        = ones_below & occupancy[i];
      zeros_below       = zeros_below & ~occupancy[i];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer   <= 9'd0;
      verdict_pointer <= 9'd0;
      read_pointer    <= 9'd0;
      occupancy       <= 9'd0;
      reserved        <= 3'd0;
    end else begin
      write_pointer   <= write_pointer + 9'(entry_push);
      verdict_pointer <= verdict_pointer + 9'(verdict_valid);
      read_pointer    <= read_pointer + 9'(fetch);
      reserved        <= reserved + 3'(fetch) - 3'(pop);
      if (entry_push && !pop)
        occupancy <= occupancy_up;
      else if (pop && !entry_push)
        occupancy <= occupancy_down;
    end
  end

  // --------------------------------------------------------------------------
  // Verdict bits
  // --------------------------------------------------------------------------

  logic [1:0] verdict_bits [256];
  logic [1:0] fetch_verdict;

  always_ff @(posedge clk) begin
    if (verdict_valid)
      verdict_bits[verdict_pointer[7:0]] <= {verdict_length_error, verdict_crc_error};
  end

  assign fetch_verdict = verdict_bits[read_pointer[7:0]];

  // --------------------------------------------------------------------------
  // Entry macros
  // --------------------------------------------------------------------------

  // Even entries are in bank 0 and odd entries in bank 1. Pushes wait in a
  // two-entry write buffer, and a fetch has priority over a write of the same
  // bank, so a stream of fetches (which alternate banks) never loses a cycle.
  // Only a full buffer writes first, and the fetch then waits one cycle,
  // because the next buffer head has the other bank.

  logic [1:0]  write_select;
  logic [1:0]  fetch_select;
  logic [1:0]  bank_enable;
  logic [1:0]  bank_write;
  logic [6:0]  bank_address [2];
  logic [61:0] bank_write_data;
  logic [63:0] bank_read_data [2];

  logic [1:0]  pending_count;
  logic [7:0]  pending_address [2];
  logic [61:0] pending_data    [2];
  logic        pending_bank;
  logic        fetch_wanted;
  logic        bank_collision;
  logic        write_now;

  assign pending_bank   = pending_address[0][0];
  assign fetch_wanted   = (verdict_pointer != read_pointer) & (reserved != PREFETCH_SLOTS);
  assign bank_collision = (pending_count != 2'd0) & (read_pointer[0] == pending_bank);
  assign fetch          = fetch_wanted & ~(bank_collision & (pending_count == 2'd2));
  assign write_now      = (pending_count != 2'd0) & ~(fetch & bank_collision);
  assign write_select = {write_now & pending_bank, write_now & ~pending_bank};
  assign fetch_select = {fetch & read_pointer[0], fetch & ~read_pointer[0]};

  // write buffer
  always_ff @(posedge clk) begin
    if (reset)
      pending_count <= 2'd0;
    else
      pending_count <= pending_count + 2'(entry_push) - 2'(write_now);
  end

  always_ff @(posedge clk) begin
    if (write_now) begin
      pending_address[0] <= pending_address[1];
      pending_data[0]    <= pending_data[1];
    end
    if (entry_push) begin
      if (pending_count == 2'd0 || (pending_count == 2'd1 && write_now)) begin
        pending_address[0] <= write_pointer[7:0];
        pending_data[0]    <= entry_data;
      end else begin
        pending_address[1] <= write_pointer[7:0];
        pending_data[1]    <= entry_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_enable <= 2'b00;
      bank_write  <= 2'b00;
    end else begin
      bank_enable <= write_select | fetch_select;
      bank_write  <= write_select;
    end
  end

  always_ff @(posedge clk) begin
    bank_address[0] <= write_select[0] ? pending_address[0][7:1] : read_pointer[7:1];
    bank_address[1] <= write_select[1] ? pending_address[0][7:1] : read_pointer[7:1];
  end

  logic write_data_clk;

  gcr_clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (write_now | reset),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    bank_write_data <= pending_data[0];
  end

  // The buffer holds at most two entries, and an entry is written well
  // before its verdict allows a fetch of it.
  always_ff @(posedge clk) begin
    if (reset === 1'b0) begin
      assert (!(entry_push && pending_count == 2'd2 && !write_now))
        else $error("mapping write buffer overflow");
      assert (!(fetch && pending_count != 2'd0 && read_pointer[7:0] == pending_address[0]))
        else $error("fetch of an entry still in the write buffer");
      assert (!(fetch && pending_count == 2'd2 && read_pointer[7:0] == pending_address[1]))
        else $error("fetch of an entry still in the write buffer");
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    gcr_sram_128x64 u_entries (
      .clk          (clk),
      .chip_enable  (bank_enable[b]),
      .write_enable (bank_write[b]),
      .address      (bank_address[b]),
      .write_data   ({2'b00, bank_write_data}),
      .read_data    (bank_read_data[b])
    );
  end

  // --------------------------------------------------------------------------
  // Fetch return
  // --------------------------------------------------------------------------

  logic        request_valid;
  logic        request_bank;
  logic [1:0]  request_verdict;
  logic        return_valid;
  logic        return_bank;
  logic [1:0]  return_verdict;
  logic [63:0] return_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
      return_valid  <= 1'b0;
    end else begin
      request_valid <= fetch;
      return_valid  <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_bank    <= read_pointer[0];
    request_verdict <= fetch_verdict;
    return_bank     <= request_bank;
    return_verdict  <= request_verdict;
  end

  assign return_data = {return_verdict, bank_read_data[return_bank][61:0]};

  // --------------------------------------------------------------------------
  // Prefetch stage
  // --------------------------------------------------------------------------

  // A pop frees a slot one edge later, and the fetch that fills it returns
  // three edges after that. The output register and four held entries cover
  // those five cycles, so map_valid stays high while map_ready is.

  logic        out_valid;
  logic [63:0] out_data;
  logic [63:0] held_data [4];
  logic [2:0]  held_count;
  logic [1:0]  held_head;
  logic [1:0]  held_tail;
  logic        out_free;
  logic        take_held;
  logic        take_return;
  logic        hold_return;

  assign pop         = out_valid & map_ready;
  assign out_free    = ~out_valid | map_ready;
  assign take_held   = out_free & (held_count != 3'd0);
  assign take_return = out_free & (held_count == 3'd0) & return_valid;
  assign hold_return = return_valid & ~take_return;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid  <= 1'b0;
      held_count <= 3'd0;
      held_head  <= 2'd0;
      held_tail  <= 2'd0;
    end else begin
      if (out_free)
        out_valid <= take_held | take_return;
      held_count <= held_count + 3'(hold_return) - 3'(take_held);
      if (take_held)
        held_head <= held_head + 2'd1;
      if (hold_return)
        held_tail <= held_tail + 2'd1;
    end
  end

  logic out_clk;

  gcr_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (take_held | take_return | reset),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= take_held ? held_data[held_head] : return_data;
  end

  for (genvar k = 0; k < 4; k++) begin : g_held
    logic        held_clk;
    logic [63:0] data_q;

    gcr_clock_gate u_gate (
      .clk         (clk),
      .enable      ((hold_return & (held_tail == 2'(k))) | reset),
      .test_enable (scan_en),
      .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk) begin
      data_q <= return_data;
    end

    assign held_data[k] = data_q;
  end

  assign map_valid = out_valid & ~|map_reset;
  assign map_data  = out_data;

  // --------------------------------------------------------------------------
  // Sent updates for the counters
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      update_sent         <= 1'b0;
      update_crc_error    <= 1'b0;
      update_length_error <= 1'b0;
    end else begin
      update_sent         <= pop;
      update_crc_error    <= pop & out_data[62];
      update_length_error <= pop & out_data[63];
    end
  end

endmodule
