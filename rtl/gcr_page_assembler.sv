// ============================================================================
// gcr_page_assembler.sv
// Page buffer, header build and destination drain
// ============================================================================

module gcr_page_assembler (
  input  logic         clk,
  input  logic         reset,
  input  logic [1:0]   dst_reset,
  input  logic         scan_en,

  input  logic         fill_valid,
  input  logic [511:0] fill_data,
  input  logic [63:0]  fill_this_mask,
  input  logic [63:0]  fill_wrap_mask,
  input  logic         fill_cross,
  input  logic         fill_buffer,
  input  logic [7:0]   fill_row,
  input  logic [5:0]   fill_column,
  input  logic         fill_unit_start,
  input  logic         fill_unit_end,
  input  logic         fill_end_in_next,
  input  logic         fill_page_end,
  input  logic         fill_continued,
  input  logic         fill_flush,
  input  logic [19:0]  fill_page,
  input  logic [31:0]  fill_segment_id,
  input  logic         aligner_idle,

  input  logic         verdict_valid,
  input  logic         verdict_crc_error,
  input  logic         verdict_length_error,
  input  logic         crc_idle,

  output logic [8:0]   row_limit_a,
  output logic [8:0]   row_limit_b,

  output logic [511:0] dst_tdata,
  output logic [63:0]  dst_tkeep,
  output logic         dst_tlast,
  output logic         dst_tvalid,
  input  logic         dst_tready,

  output logic         page_closed,
  output logic         datapath_idle
);

  localparam logic [13:0] PAYLOAD_BYTES = 14'd16368;

  // --------------------------------------------------------------------------
  // Fill decode
  // --------------------------------------------------------------------------

  logic [7:0]   this_lane;
  logic [7:0]   wrap_lane;
  logic [7:0]   next_row_lane;
  logic         beat_bytes;
  logic         row_zero;
  logic         close_event;
  logic         own_buffer;
  logic         other_buffer;
  logic [13:0]  fill_offset;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      this_lane[j] = |fill_this_mask[8*j +: 8];
      wrap_lane[j] = |fill_wrap_mask[8*j +: 8];
    end
    for (int j = 0; j < 8; j++) begin
      if (j < 2)
        next_row_lane[j] = |fill_wrap_mask[48 + 8*j +: 8];
      else
        next_row_lane[j] = 1'b0;
    end
  end

  assign beat_bytes   = fill_valid & ~fill_flush;
  assign row_zero     = fill_row == 8'd0;
  assign close_event  = fill_valid & (fill_page_end | fill_flush);
  assign own_buffer   = fill_buffer;
  assign other_buffer = ~fill_buffer;
  assign fill_offset  = {fill_row, fill_column};

  // --------------------------------------------------------------------------
  // Merge: lane words, open row, row 0 flops
  // --------------------------------------------------------------------------

  logic [511:0] open_row;
  logic         pending_valid;
  logic [2:0]   pending_lane;
  logic         pending_buffer;
  logic [7:0]   pending_row;

  logic [7:0]   lane_write;
  logic [7:0]   lane_write_buffer;
  logic [7:0]   lane_write_row [8];
  logic [63:0]  lane_write_data [8];
  logic         pending_covered;
  logic         pending_next;
  logic [2:0]   pending_lane_next;

  // Lane words
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      lane_write[j]        = 1'b0;
      lane_write_buffer[j] = own_buffer;
      lane_write_row[j]    = fill_row;
      for (int k = 0; k < 8; k++) begin
        if (fill_this_mask[8*j + k])
          lane_write_data[j][8*k +: 8] = fill_data[64*j + 8*k +: 8];
        else if (this_lane[j] && !row_zero)
          lane_write_data[j][8*k +: 8] = open_row[64*j + 8*k +: 8];
        else
          lane_write_data[j][8*k +: 8] = fill_data[64*j + 8*k +: 8];
      end
      if (beat_bytes) begin
        if (this_lane[j] && !row_zero) begin
          lane_write[j] = 1'b1;
        end
        else if (wrap_lane[j] && !fill_cross) begin
          lane_write[j]     = 1'b1;
          lane_write_row[j] = fill_row + 8'd1;
        end
        else if (fill_cross && next_row_lane[j]) begin
          lane_write[j]        = 1'b1;
          lane_write_buffer[j] = other_buffer;
          lane_write_row[j]    = 8'd1;
          lane_write_data[j]   = fill_data[384 + 64*j +: 64];
        end
      end
    end
    if (pending_valid && !pending_covered) begin
      lane_write[pending_lane]        = 1'b1;
      lane_write_buffer[pending_lane] = pending_buffer;
      lane_write_row[pending_lane]    = pending_row;
      lane_write_data[pending_lane]   = open_row[64*pending_lane +: 64];
    end
  end

  assign pending_covered = beat_bytes & this_lane[pending_lane] & (own_buffer == pending_buffer) &
                           (fill_row == pending_row);

  // The lane that holds the row boundary writes row r now and its row r + 1
  // word a cycle later, because a macro takes one address a cycle. The next
  // beat of the unit rewrites that word anyway when it follows at once.
  always_comb begin
    pending_next      = 1'b0;
    pending_lane_next = 3'd0;
    for (int j = 0; j < 8; j++) begin
      if (beat_bytes && !fill_cross && !row_zero && this_lane[j] && wrap_lane[j]) begin
        pending_next      = 1'b1;
        pending_lane_next = 3'(j);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      pending_valid <= 1'b0;
    else
      pending_valid <= pending_next;
  end

  always_ff @(posedge clk) begin
    pending_lane   <= pending_lane_next;
    pending_buffer <= own_buffer;
    pending_row    <= fill_row + 8'd1;
  end

  // Open row. After a page end the new page's row 1 bytes sit 48 columns
  // lower in the beat.
  always_ff @(posedge clk) begin
    for (int c = 0; c < 64; c++) begin
      if (beat_bytes && fill_cross) begin
        if (c < 16 && fill_wrap_mask[(c + 48) % 64])
          open_row[8*c +: 8] <= fill_data[8*((c + 48) % 64) +: 8];
      end
      else if (beat_bytes && (fill_this_mask[c] || fill_wrap_mask[c])) begin
        open_row[8*c +: 8] <= fill_data[8*c +: 8];
      end
    end
  end

  // Row 0 of each page, bytes 16 to 63
  logic [1:0]     row_zero_load;
  logic [63:16]   row_zero_enable [2];
  logic [511:128] row_zero_next [2];
  logic [1:0]     row_zero_clock;
  logic [511:128] row_zero_bytes [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int c = 16; c < 64; c++) begin
        row_zero_enable[b][c]      = 1'b0;
        row_zero_next[b][8*c +: 8] = fill_data[8*c +: 8];
        if (beat_bytes && !fill_cross && own_buffer == 1'(b) && row_zero && fill_this_mask[c])
          row_zero_enable[b][c] = 1'b1;
        if (beat_bytes && fill_cross && other_buffer == 1'(b) && fill_wrap_mask[c - 16]) begin
          row_zero_enable[b][c]      = 1'b1;
          row_zero_next[b][8*c +: 8] = fill_data[8*(c - 16) +: 8];
        end
      end
      row_zero_load[b] = |row_zero_enable[b];
    end
  end

  for (genvar b = 0; b < 2; b++) begin : gen_row_zero
    gcr_clock_gate u_gate (
      .clk         (clk),
      .enable      (row_zero_load[b] | reset),
      .test_enable (scan_en),
      .gated_clk   (row_zero_clock[b])
    );

    logic [511:128] stored;

    always_ff @(posedge row_zero_clock[b]) begin
      for (int c = 16; c < 64; c++) begin
        if (row_zero_enable[b][c])
          stored[8*c +: 8] <= row_zero_next[b][8*c +: 8];
      end
    end

    assign row_zero_bytes[b] = stored;
  end

  // Merge register. merge_busy[b] marks a write to page buffer b in any
  // lane, so the drain and the idle flag need not gather the lane bits. It
  // comes from the whole-beat masks, which give the same answer as the lane
  // writes in every reachable state: the deferred word never meets a beat
  // write of its lane (pending_lane_free), and the lanes of the next page's
  // row 1 take no byte of a crossing beat's own row.
  logic [7:0]   merge_write;
  logic [7:0]   merge_buffer;
  logic [7:0]   merge_row [8];
  logic [63:0]  merge_data [8];
  logic [1:0]   merge_busy;
  logic         own_write;
  logic         other_write;
  logic         pending_write;

  assign own_write     = beat_bytes & (((|fill_this_mask) & ~row_zero) | ((|fill_wrap_mask) & ~fill_cross));
  assign other_write   = beat_bytes & fill_cross & (|fill_wrap_mask[63:48]);
  assign pending_write = pending_valid & ~pending_covered;

  always_ff @(posedge clk) begin
    if (reset) begin
      merge_write <= 8'd0;
      merge_busy  <= 2'b00;
    end
    else begin
      merge_write <= lane_write;
      for (int b = 0; b < 2; b++)
        merge_busy[b] <= (own_write & (own_buffer == 1'(b))) | (other_write & (other_buffer == 1'(b))) |
                         (pending_write & (pending_buffer == 1'(b)));
    end
  end

  always_ff @(posedge clk) begin
    merge_buffer <= lane_write_buffer;
    merge_row    <= lane_write_row;
    merge_data   <= lane_write_data;
  end

  // --------------------------------------------------------------------------
  // Page state and header fields
  // --------------------------------------------------------------------------

  logic [1:0]  page_open;
  logic [1:0]  page_closed_flag;
  logic [19:0] header_page [2];
  logic [31:0] header_segment [2];
  logic [15:0] header_units [2];
  logic [13:0] header_first [2];
  logic [1:0]  header_first_valid;
  logic [13:0] header_payload [2];
  logic [1:0]  header_flushed;
  logic [1:0]  header_continued;
  logic [1:0]  header_crc_error;
  logic [1:0]  header_length_error;
  logic        verdict_buffer;
  logic        drain_done;
  logic        drain_buffer;

  logic [1:0]  open_now;
  logic [1:0]  close_now;

  always_comb begin
    open_now = 2'b00;
    if (beat_bytes && !page_open[own_buffer] && (|fill_this_mask))
      open_now[own_buffer] = 1'b1;
    if (beat_bytes && fill_cross)
      open_now[other_buffer] = 1'b1;
    close_now = 2'b00;
    if (close_event)
      close_now[own_buffer] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      page_open        <= 2'b00;
      page_closed_flag <= 2'b00;
      page_closed      <= 1'b0;
    end
    else begin
      page_open   <= (page_open | open_now) & ~close_now;
      page_closed <= close_event;
      for (int b = 0; b < 2; b++) begin
        if (close_now[b])
          page_closed_flag[b] <= 1'b1;
        else if (drain_done && drain_buffer == 1'(b))
          page_closed_flag[b] <= 1'b0;
      end
    end
  end

  // Header fields are set when a page takes its first byte, which the row
  // limits hold back until the drain has sent the previous header.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (open_now[b] && own_buffer == 1'(b)) begin
        header_page[b]        <= fill_page;
        header_segment[b]     <= fill_segment_id;
        header_units[b]       <= {15'd0, fill_unit_start};
        header_first[b]       <= fill_offset;
        header_first_valid[b] <= fill_unit_start;
        header_continued[b]   <= ~fill_unit_start;
      end
      else if (open_now[b]) begin
        header_page[b]        <= fill_page + 20'd1;
        header_segment[b]     <= fill_segment_id;
        header_units[b]       <= 16'd0;
        header_first_valid[b] <= 1'b0;
        header_continued[b]   <= fill_continued;
      end
      else if (beat_bytes && fill_unit_start && own_buffer == 1'(b)) begin
        header_units[b] <= header_units[b] + 16'd1;
        if (!header_first_valid[b]) begin
          header_first[b]       <= fill_offset;
          header_first_valid[b] <= 1'b1;
        end
      end
      if (close_now[b]) begin
        header_payload[b] <= fill_flush ? fill_offset - 14'd16 : PAYLOAD_BYTES;
        header_flushed[b] <= fill_flush;
      end
    end
  end

  // Verdicts, one cycle behind the unit ends
  logic verdict_expected;

  always_ff @(posedge clk) begin
    verdict_buffer <= fill_end_in_next ? other_buffer : own_buffer;
  end

  always_ff @(posedge clk) begin
    if (reset)
      verdict_expected <= 1'b0;
    else
      verdict_expected <= beat_bytes & fill_unit_end;
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (open_now[b]) begin
        header_crc_error[b]    <= 1'b0;
        header_length_error[b] <= 1'b0;
      end
      else if (verdict_valid && verdict_buffer == 1'(b)) begin
        header_crc_error[b]    <= header_crc_error[b] | verdict_crc_error;
        header_length_error[b] <= header_length_error[b] | verdict_length_error;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Drain issue
  // --------------------------------------------------------------------------

  logic [7:0]  drain_row;
  logic        drain_issue;
  logic        credit;
  logic        take;
  logic [1:0]  queue_count;
  logic [1:0]  flight_count;

  logic        issued_valid;
  logic [7:0]  issued_row;
  logic        issued_buffer;
  logic        read_valid;
  logic [7:0]  read_row;
  logic [63:0] land_macro [2];
  logic [63:0] land_flops [2];

  logic [2:0]  output_valid;

  logic        credit_hold;
  logic        credit_take;
  logic        issue_ready;
  logic [1:0]  drain_select;
  logic [1:0]  drain_read;

  assign take         = output_valid[0] & dst_tready;
  assign queue_count  = {1'b0, output_valid[0]} + {1'b0, output_valid[1]} + {1'b0, output_valid[2]};
  assign flight_count = {1'b0, issued_valid} + {1'b0, read_valid};

  // Three output entries cover the two cycles of read latency and the cycle
  // of the issue decision, so a read always finds room even if dst_tready
  // falls at once. Both outcomes are prepared before dst_tready arrives.
  assign credit_hold = ({1'b0, queue_count} + {1'b0, flight_count}) < 3'd3;
  assign credit_take = ({1'b0, queue_count} + {1'b0, flight_count}) < 3'd4;
  assign credit      = take ? credit_take : credit_hold;

  // drain_select is a one-hot copy of drain_buffer for the issue decision.
  // The macro read of each page buffer is decided from flops alone, so that
  // only the credit reaches the sixteen enables late.
  always_comb begin
    for (int b = 0; b < 2; b++)
      drain_read[b] = drain_select[b] & page_closed_flag[b] & ~merge_busy[b] & (drain_row != 8'd0);
  end

  assign issue_ready = |(drain_select & page_closed_flag) & ((drain_row == 8'd0) | ~|(drain_select & merge_busy));
  assign drain_issue = issue_ready & credit;
  assign drain_done  = drain_issue & (drain_row == 8'd255);

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_row    <= 8'd0;
      drain_buffer <= 1'b0;
      drain_select <= 2'b01;
      issued_valid <= 1'b0;
      read_valid   <= 1'b0;
    end
    else begin
      if (drain_issue)
        drain_row <= drain_row + 8'd1;
      if (drain_done) begin
        drain_buffer <= ~drain_buffer;
        drain_select <= {drain_select[0], drain_select[1]};
      end
      issued_valid <= drain_issue;
      read_valid   <= issued_valid;
    end
  end

  always_ff @(posedge clk) begin
    issued_row    <= drain_row;
    issued_buffer <= drain_buffer;
    read_row      <= issued_row;
  end

  // Landing selects, one-hot for each byte (macro word or row 0 flops of page
  // A or B) and cleared past the end of a flushed page. They are registered a
  // stage early, because a select decoded in the read stage reaches every bit
  // of the landing mux. A page's payload count holds from its close until
  // after the drain's last read.
  logic [14:0] issued_payload_end;
  logic [63:0] issued_keep;

  assign issued_payload_end = {1'b0, header_payload[issued_buffer]} + 15'd16;

  always_comb begin
    for (int c = 0; c < 64; c++)
      issued_keep[c] = {1'b0, issued_row, 6'(c)} < issued_payload_end;
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      for (int c = 0; c < 64; c++) begin
        land_macro[b][c] <= issued_buffer == 1'(b) && issued_row != 8'd0 && issued_keep[c];
        land_flops[b][c] <= issued_buffer == 1'(b) && issued_row == 8'd0 && (c < 16 || issued_keep[c]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Write register and macros
  // --------------------------------------------------------------------------

  logic [7:0]  enable_a;
  logic [7:0]  enable_b;
  logic [7:0]  write_a;
  logic [7:0]  write_b;
  logic [7:0]  address_a [8];
  logic [7:0]  address_b [8];
  logic [63:0] write_word [8];
  logic [63:0] read_a [8];
  logic [63:0] read_b [8];

  always_ff @(posedge clk) begin
    if (reset) begin
      enable_a <= 8'd0;
      enable_b <= 8'd0;
      write_a  <= 8'd0;
      write_b  <= 8'd0;
    end
    else begin
      for (int j = 0; j < 8; j++) begin
        write_a[j]  <= merge_write[j] & ~merge_buffer[j];
        write_b[j]  <= merge_write[j] & merge_buffer[j];
        enable_a[j] <= (merge_write[j] & ~merge_buffer[j]) | (drain_read[0] & credit);
        enable_b[j] <= (merge_write[j] & merge_buffer[j]) | (drain_read[1] & credit);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 8; j++) begin
      write_word[j] <= merge_data[j];
      if (merge_write[j] && !merge_buffer[j])
        address_a[j] <= merge_row[j];
      else
        address_a[j] <= drain_row;
      if (merge_write[j] && merge_buffer[j])
        address_b[j] <= merge_row[j];
      else
        address_b[j] <= drain_row;
    end
  end

  for (genvar j = 0; j < 8; j++) begin : gen_lane
    gcr_sram_256x64 u_buffer_a (
      .clk          (clk),
      .chip_enable  (enable_a[j]),
      .write_enable (write_a[j]),
      .address      (address_a[j]),
      .write_data   (write_word[j]),
      .read_data    (read_a[j])
    );

    gcr_sram_256x64 u_buffer_b (
      .clk          (clk),
      .chip_enable  (enable_b[j]),
      .write_enable (write_b[j]),
      .address      (address_b[j]),
      .write_data   (write_word[j]),
      .read_data    (read_b[j])
    );
  end

  // --------------------------------------------------------------------------
  // Landing: beat 0 from the header and row 0 flops, others from the macros
  // --------------------------------------------------------------------------

  logic [127:0] header [2];
  logic [7:0]   header_status [2];
  logic [15:0]  header_offset [2];
  logic [511:0] first_row [2];
  logic [511:0] landing_data;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      header_status[b] = {3'd0, header_flushed[b], header_continued[b], header_length_error[b],
                          header_crc_error[b], ~(header_crc_error[b] | header_length_error[b])};
      header_offset[b] = header_first_valid[b] ? {2'd0, header_first[b]} : 16'hFFFF;
      header[b]        = {header_segment[b],
                          12'd0, header_page[b],
                          2'd0, header_payload[b],
                          header_offset[b],
                          header_units[b],
                          8'd0,
                          header_status[b]};
      first_row[b]     = {row_zero_bytes[b], header[b]};
    end
  end

  always_comb begin
    for (int c = 0; c < 64; c++)
      landing_data[8*c +: 8] = ({8{land_macro[0][c]}} & read_a[c / 8][8*(c % 8) +: 8]) |
                               ({8{land_macro[1][c]}} & read_b[c / 8][8*(c % 8) +: 8]) |
                               ({8{land_flops[0][c]}} & first_row[0][8*c +: 8]) |
                               ({8{land_flops[1][c]}} & first_row[1][8*c +: 8]);
  end

  // --------------------------------------------------------------------------
  // Output queue
  // --------------------------------------------------------------------------

  logic [511:0] output_data [3];
  logic [2:0]   output_last;
  logic [1:0]   kept_count;

  assign kept_count = queue_count - {1'b0, take};

  always_ff @(posedge clk) begin
    if (reset) begin
      output_valid <= 3'b000;
      output_last  <= 3'b000;
    end
    else begin
      for (int k = 0; k < 3; k++) begin
        output_valid[k] <= (2'(k) < kept_count) | ((2'(k) == kept_count) & read_valid);
        if (2'(k) >= kept_count)
          output_last[k] <= read_valid & (read_row == 8'd255);
        else if (take)
          output_last[k] <= output_last[(k + 1) % 3];
      end
    end
  end

  // Each entry picks its source in one AND-OR level, because the landing
  // data arrives late from the macros.
  logic [2:0] entry_land;
  logic [2:0] entry_shift;
  logic [2:0] entry_hold;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      entry_land[k]  = 2'(k) >= kept_count;
      entry_shift[k] = ~entry_land[k] & take;
      entry_hold[k]  = ~entry_land[k] & ~take;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++)
      output_data[k] <= ({512{entry_land[k]}} & landing_data) |
                        ({512{entry_shift[k]}} & output_data[(k + 1) % 3]) |
                        ({512{entry_hold[k]}} & output_data[k]);
  end

  assign dst_tdata  = output_data[0];
  assign dst_tlast  = output_last[0];
  assign dst_tvalid = output_valid[0] & ~|dst_reset;
  assign dst_tkeep  = {64{1'b1}};

  // --------------------------------------------------------------------------
  // Row limits
  // --------------------------------------------------------------------------

  // A limit registered at edge L governs beats issued from edge L + 2, whose
  // macro writes land from edge L + 7. Open rows past row 0 only when the
  // drain has at most six reads left, because at one read a cycle it then
  // finishes by edge L + 6. Reads are counted from the flops alone to keep
  // dst_tready off this path.
  logic [1:0] closed_next;
  logic [8:0] limit_next [2];

  assign closed_next = page_closed_flag | close_now;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (!closed_next[b])
        limit_next[b] = 9'd256;
      else if (drain_buffer != 1'(b) || close_now[b])
        limit_next[b] = 9'd0;
      else if (drain_row >= 8'd250)
        limit_next[b] = {1'b0, drain_row};
      else if (drain_row != 8'd0)
        limit_next[b] = 9'd1;
      else
        limit_next[b] = 9'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      row_limit_a <= 9'd256;
      row_limit_b <= 9'd256;
    end
    else begin
      row_limit_a <= limit_next[0];
      row_limit_b <= limit_next[1];
    end
  end

  // --------------------------------------------------------------------------
  // Idle
  // --------------------------------------------------------------------------

  // The terms from the aligner and the checker are registered apart from the
  // local ones, so the wide AND does not cross the block in one cycle.
  logic source_idle;
  logic buffer_idle;

  always_ff @(posedge clk) begin
    if (reset) begin
      source_idle <= 1'b0;
      buffer_idle <= 1'b0;
    end
    else begin
      source_idle <= aligner_idle & crc_idle & ~fill_valid;
      buffer_idle <= (page_closed_flag == 2'b00) & (merge_busy == 2'b00) & ~pending_valid &
                     ~issued_valid & ~read_valid & (output_valid == 3'b000);
    end
  end

  assign datapath_idle = source_idle & buffer_idle;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Expected writes, from the fill masks alone
  logic [7:0]  due_write;
  logic [7:0]  due_buffer;
  logic [7:0]  due_row [8];
  logic [63:0] due_data [8];
  logic [7:0]  due_bytes [8];
  logic [7:0]  late_write;
  logic [7:0]  late_bytes [8];

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      due_write[j]  = 1'b0;
      due_buffer[j] = own_buffer;
      due_row[j]    = fill_row;
      due_data[j]   = fill_data[64*j +: 64];
      due_bytes[j]  = fill_this_mask[8*j +: 8];
      late_write[j] = 1'b0;
      late_bytes[j] = fill_wrap_mask[8*j +: 8];
      if (beat_bytes && this_lane[j] && !row_zero)
        due_write[j] = 1'b1;
      if (beat_bytes && wrap_lane[j] && !fill_cross && (row_zero || !this_lane[j])) begin
        due_write[j] = 1'b1;
        due_row[j]   = fill_row + 8'd1;
        due_bytes[j] = fill_wrap_mask[8*j +: 8];
      end
      if (beat_bytes && wrap_lane[j] && this_lane[j] && !fill_cross && !row_zero)
        late_write[j] = 1'b1;
      if (beat_bytes && fill_cross && next_row_lane[j]) begin
        due_write[j]  = 1'b1;
        due_buffer[j] = other_buffer;
        due_row[j]    = 8'd1;
        due_data[j]   = fill_data[384 + 64*j +: 64];
        due_bytes[j]  = fill_wrap_mask[48 + 8*j +: 8];
      end
    end
  end

  function automatic logic bytes_match(input logic [63:0] word, input logic [63:0] expected, input logic [7:0] select);
    logic match;
    match = 1'b1;
    for (int k = 0; k < 8; k++)
      if (select[k] && word[8*k +: 8] != expected[8*k +: 8])
        match = 1'b0;
    return match;
  endfunction

  for (genvar j = 0; j < 8; j++) begin : gen_write_check
    // Macro write by edge 5 after acceptance
    lane_write_lands: assert property (@(posedge clk) disable iff (reset !== 1'b0)
      $past(due_write[j], 2) |->
        ($past(due_buffer[j], 2) ? (write_b[j] & (address_b[j] == $past(due_row[j], 2)))
                                 : (write_a[j] & (address_a[j] == $past(due_row[j], 2)))) &
        bytes_match(write_word[j], $past(due_data[j], 2), $past(due_bytes[j], 2)))
      else $error("lane %0d write of an accepted beat is missing or wrong", j);

    // Boundary word by edge 6
    boundary_write_lands: assert property (@(posedge clk) disable iff (reset !== 1'b0)
      $past(late_write[j], 3) |->
        ($past(due_buffer[j], 3) ? (write_b[j] & (address_b[j] == $past(fill_row, 3) + 8'd1))
                                 : (write_a[j] & (address_a[j] == $past(fill_row, 3) + 8'd1))) &
        bytes_match(write_word[j], $past(due_data[j], 3), $past(late_bytes[j], 3)))
      else $error("lane %0d boundary word of an accepted beat is missing or wrong", j);
  end

  // Row 0 bytes by edge 3
  function automatic logic row_zero_match(input logic [511:128] stored, input logic [511:128] expected,
                                          input logic [63:16] select);
    logic match;
    match = 1'b1;
    for (int c = 16; c < 64; c++)
      if (select[c] && stored[8*c +: 8] != expected[8*c +: 8])
        match = 1'b0;
    return match;
  endfunction

  for (genvar b = 0; b < 2; b++) begin : gen_row_zero_check
    row_zero_lands: assert property (@(posedge clk) disable iff (reset !== 1'b0)
      $past(row_zero_load[b], 1) |->
        row_zero_match(row_zero_bytes[b], $past(row_zero_next[b], 1), $past(row_zero_enable[b], 1)))
      else $error("row 0 bytes of page buffer %0d are missing or wrong", b);
  end

  // Lane, queue and page bookkeeping
  queue_room: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    ~(read_valid & (kept_count == 2'd3)))
    else $error("drain read landed with the output queue full");

  pending_lane_free: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    ~(pending_valid & ~pending_covered & beat_bytes & (this_lane[pending_lane] | wrap_lane[pending_lane] |
      (fill_cross & next_row_lane[pending_lane]))))
    else $error("deferred word meets another write of its lane");

  one_write_per_lane: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    ~(write_a & write_b) == 8'hFF)
    else $error("one lane written in both pages");

  close_when_drained: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    ~(close_now[0] & page_closed_flag[0]) & ~(close_now[1] & page_closed_flag[1]))
    else $error("page closed while the same buffer still drains");

  verdict_in_step: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    verdict_valid == verdict_expected)
    else $error("verdict out of step with the unit ends");

endmodule
