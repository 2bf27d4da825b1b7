// ============================================================================
// gcr_byte_aligner.sv
// Source ingress, beat tracking and rotate to the page offset
// ============================================================================

module gcr_byte_aligner (
  input  logic         clk,
  input  logic         reset,
  input  logic [1:0]   src_reset,

  input  logic [511:0] src_tdata,
  input  logic [63:0]  src_tkeep,
  input  logic         src_tlast,
  input  logic         src_tvalid,
  output logic         src_tready,

  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic         desc_flush,
  input  logic [14:0]  desc_length,
  input  logic [19:0]  desc_page,
  input  logic [13:0]  desc_offset,
  input  logic         desc_length_error,
  input  logic [31:0]  desc_segment_id,

  input  logic [8:0]   row_limit_a,
  input  logic [8:0]   row_limit_b,

  output logic         crc_valid,
  output logic [511:0] crc_data,
  output logic [63:0]  crc_keep,
  output logic         crc_first,
  output logic         crc_last,
  output logic [5:0]   crc_pad,
  output logic         crc_skip,
  output logic         crc_length_error,

  output logic         fill_valid,
  output logic [511:0] fill_data,
  output logic [63:0]  fill_this_mask,
  output logic [63:0]  fill_wrap_mask,
  output logic         fill_cross,
  output logic         fill_buffer,
  output logic [7:0]   fill_row,
  output logic [5:0]   fill_column,
  output logic         fill_unit_start,
  output logic         fill_unit_end,
  output logic         fill_end_in_next,
  output logic         fill_page_end,
  output logic         fill_continued,
  output logic         fill_flush,
  output logic [19:0]  fill_page,
  output logic [31:0]  fill_segment_id,

  output logic         aligner_idle
);

  // A slot is a source beat, a zero-fill beat or a flush marker. For a flush
  // the position is the first free byte of the page that it closes.
  typedef struct packed {
    logic        flush;
    logic        first;
    logic        last;
    logic        buffer;
    logic [7:0]  row;
    logic [5:0]  column;
    logic [6:0]  count;
    logic        crosses;
    logic        page_end;
    logic        continued;
    logic [8:0]  top_row;
    logic        next_top_row;
    logic [19:0] page;
    logic [31:0] segment;
    logic        load_error;
    logic        skip;
  } slot_t;

  typedef struct packed {
    logic        flush;
    logic        first;
    logic        last;
    logic        buffer;
    logic [7:0]  row;
    logic [5:0]  column;
    logic [6:0]  count;
    logic        crosses;
    logic        page_end;
    logic        continued;
    logic [19:0] page;
    logic [31:0] segment;
  } rotate_t;

  // Beat placement
  typedef struct packed {
    logic        last;
    logic        after_last;
    logic [6:0]  count;
    logic        crosses;
    logic        page_end;
    logic        continued;
    logic [8:0]  top_row;
    logic        next_top_row;
    logic [7:0]  after_row;
    logic [5:0]  after_column;
    logic [14:0] after_remaining;
    logic [19:0] after_page;
  } beat_t;

  typedef struct packed {
    logic        flush;
    logic [19:0] page;
    logic [13:0] offset;
    logic        length_error;
    logic        skip;
    logic [31:0] segment;
    beat_t       beat;
  } descriptor_t;

  // Positions that follow a compare are selected from sums formed beside it
  // (row + 1, the column past a page end), so that no adder waits on a
  // compare in the generator loop.
  function automatic beat_t place_beat(input logic [7:0] row, input logic [5:0] column, input logic last,
                                       input logic [14:0] remaining, input logic [19:0] page);
    beat_t      placed;
    logic [7:0] next_row;
    logic [6:0] end_column;
    logic [6:0] after_end;
    logic       wrap;
    logic       last_row;
    placed.last            = last;
    placed.count           = last ? remaining[6:0] : 7'd64;
    next_row               = row + 8'd1;
    end_column             = {1'b0, column} + placed.count;
    wrap                   = end_column > 7'd64;
    last_row               = row == 8'd255;
    placed.page_end        = last_row & (end_column >= 7'd64);
    placed.crosses         = last_row & wrap;
    placed.continued       = placed.page_end & (placed.crosses | ~last);
    placed.top_row         = {1'b0, (wrap && !last_row) ? next_row : row};
    placed.next_top_row    = end_column >= 7'd113;
    placed.after_remaining = remaining - 15'd64;
    placed.after_last      = remaining <= 15'd128;
    // A page end moves the position to the next page, whose payload starts
    // at byte 16, which is end_column - 48
    after_end = {1'b0, column} + (last ? remaining[6:0] - 7'd48 : 7'd16);
    if (placed.page_end) begin
      placed.after_row    = {7'd0, after_end[6]};
      placed.after_column = after_end[5:0];
      placed.after_page   = page + 20'd1;
    end
    else begin
      placed.after_row    = end_column[6] ? next_row : row;
      placed.after_column = end_column[5:0];
      placed.after_page   = page;
    end
    return placed;
  endfunction

  // --------------------------------------------------------------------------
  // Descriptor queue
  // --------------------------------------------------------------------------

  // First beats are placed on arrival
  descriptor_t descriptor_head;
  descriptor_t descriptor_tail;
  descriptor_t descriptor_in;
  logic        head_valid;
  logic        tail_valid;
  logic        descriptor_push;
  logic        descriptor_pop;
  logic        descriptor_ready_q;
  logic [1:0]  descriptor_count;
  logic [1:0]  descriptor_count_next;

  assign descriptor_in.flush        = desc_flush;
  assign descriptor_in.page         = desc_page;
  assign descriptor_in.offset       = desc_offset;
  assign descriptor_in.length_error = desc_length_error;
  assign descriptor_in.skip         = desc_length < 15'd4;
  assign descriptor_in.segment      = desc_segment_id;
  assign descriptor_in.beat         = place_beat(desc_offset[13:6], desc_offset[5:0], desc_length <= 15'd64,
                                                 desc_length, desc_page);

  assign desc_ready       = descriptor_ready_q & ~reset;
  assign descriptor_push  = desc_valid & desc_ready;
  assign descriptor_count = {1'b0, head_valid} + {1'b0, tail_valid};

  always_comb begin
    descriptor_count_next = descriptor_count;
    if (descriptor_push)
      descriptor_count_next = descriptor_count_next + 2'd1;
    if (descriptor_pop)
      descriptor_count_next = descriptor_count_next - 2'd1;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid         <= 1'b0;
      tail_valid         <= 1'b0;
      descriptor_ready_q <= 1'b0;
    end
    else begin
      head_valid         <= descriptor_count_next != 2'd0;
      tail_valid         <= descriptor_count_next == 2'd2;
      descriptor_ready_q <= descriptor_count_next != 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (descriptor_pop) begin
      if (tail_valid)
        descriptor_head <= descriptor_tail;
      else
        descriptor_head <= descriptor_in;
    end
    else if (!head_valid) begin
      descriptor_head <= descriptor_in;
    end
    if (descriptor_push)
      descriptor_tail <= descriptor_in;
  end

  // --------------------------------------------------------------------------
  // Slot generator
  // --------------------------------------------------------------------------

  logic        generator_in_unit;
  logic        generator_last;
  logic        generator_buffer;
  logic [7:0]  generator_row;
  logic [5:0]  generator_column;
  logic [14:0] generator_remaining;
  logic [19:0] generator_page;
  logic [31:0] generator_segment;
  logic        generator_load_error;
  logic        generator_skip;

  logic        empty_page;
  logic        take_unit;
  logic        take_flush;
  logic        drop_flush;
  logic        produce_valid;
  logic        produce_accept;
  beat_t       continue_beat;
  beat_t       beat;
  slot_t       produced;

  assign empty_page    = (generator_row == 8'd0) & (generator_column == 6'd16);
  assign take_unit     = ~generator_in_unit & head_valid & ~descriptor_head.flush;
  assign take_flush    = ~generator_in_unit & head_valid & descriptor_head.flush & ~empty_page;
  assign drop_flush    = ~generator_in_unit & head_valid & descriptor_head.flush & empty_page;
  assign produce_valid = generator_in_unit | take_unit | take_flush;

  // A continued unit learns from its previous beat whether this beat is its
  // last, which keeps the length compare out of the generator loop
  assign continue_beat = place_beat(generator_row, generator_column, generator_last, generator_remaining,
                                    generator_page);
  assign beat          = take_unit ? descriptor_head.beat : continue_beat;

  always_comb begin
    produced        = '0;
    produced.flush  = take_flush;
    produced.buffer = generator_buffer;
    produced.last   = 1'b1;
    if (take_unit) begin
      produced.row        = descriptor_head.offset[13:6];
      produced.column     = descriptor_head.offset[5:0];
      produced.page       = descriptor_head.page;
      produced.segment    = descriptor_head.segment;
      produced.load_error = descriptor_head.length_error;
      produced.skip       = descriptor_head.skip;
    end
    else begin
      produced.row        = generator_row;
      produced.column     = generator_column;
      produced.page       = generator_page;
      produced.segment    = generator_segment;
      produced.load_error = generator_load_error;
      produced.skip       = generator_skip;
    end
    if (!take_flush) begin
      produced.first        = take_unit;
      produced.last         = beat.last;
      produced.count        = beat.count;
      produced.crosses      = beat.crosses;
      produced.page_end     = beat.page_end;
      produced.continued    = beat.continued;
      produced.top_row      = beat.top_row;
      produced.next_top_row = beat.next_top_row;
    end
  end

  assign descriptor_pop = ((take_unit | take_flush) & produce_accept) | drop_flush;

  always_ff @(posedge clk) begin
    if (reset) begin
      generator_in_unit <= 1'b0;
      generator_buffer  <= 1'b0;
      generator_row     <= 8'd0;
      generator_column  <= 6'd16;
    end
    else if (produce_accept) begin
      if (take_flush) begin
        generator_in_unit <= 1'b0;
        generator_buffer  <= ~generator_buffer;
        generator_row     <= 8'd0;
        generator_column  <= 6'd16;
      end
      else begin
        generator_in_unit <= ~beat.last;
        generator_buffer  <= generator_buffer ^ beat.page_end;
        generator_row     <= beat.after_row;
        generator_column  <= beat.after_column;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (produce_accept) begin
      generator_last      <= beat.after_last;
      generator_remaining <= beat.after_remaining;
      generator_page      <= beat.after_page;
      if (take_unit) begin
        generator_segment    <= descriptor_head.segment;
        generator_load_error <= descriptor_head.length_error;
        generator_skip       <= descriptor_head.skip;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slot queue
  // --------------------------------------------------------------------------

  // Entry 0 is the slot held in the input register whenever that register is
  // valid, so the queue shifts one cycle after a slot is issued. The ready
  // decision therefore looks up to two entries ahead.
  slot_t       slots [3];
  logic [2:0]  slot_valid;
  slot_t       shifted [3];
  logic [2:0]  shifted_valid;
  logic [1:0]  slot_count;
  logic [1:0]  shifted_count;
  logic        input_valid;

  always_comb begin
    if (input_valid) begin
      shifted[0]    = slots[1];
      shifted[1]    = slots[2];
      shifted[2]    = slots[2];
      shifted_valid = {1'b0, slot_valid[2:1]};
    end
    else begin
      shifted[0]    = slots[0];
      shifted[1]    = slots[1];
      shifted[2]    = slots[2];
      shifted_valid = slot_valid;
    end
  end

  assign slot_count     = {1'b0, slot_valid[0]} + {1'b0, slot_valid[1]} + {1'b0, slot_valid[2]};
  assign shifted_count  = slot_count - {1'b0, input_valid};
  assign produce_accept = produce_valid & (shifted_count != 2'd3);

  always_ff @(posedge clk) begin
    if (reset)
      slot_valid <= 3'b000;
    else if (produce_accept)
      slot_valid <= {shifted_valid[1:0], 1'b1};
    else
      slot_valid <= shifted_valid;
  end

  // The new slot is written behind the valid ones whether or not it is
  // taken, so only the valid bits wait for the generator's decision
  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      if (shifted_count == 2'(k))
        slots[k] <= produced;
      else
        slots[k] <= shifted[k];
    end
  end

  // --------------------------------------------------------------------------
  // Row limits
  // --------------------------------------------------------------------------

  // The buffer's own limit reaches here three cycles after this block issues
  // the slot that closes the page, so a recent close holds the limit at 0.
  logic [1:0] close_now;
  logic [1:0] close_delay_1;
  logic [1:0] close_delay_2;
  logic [1:0] close_hold;
  logic [8:0] limit [2];

  always_comb begin
    close_now = 2'b00;
    if (input_valid && (slots[0].page_end || slots[0].flush))
      close_now[slots[0].buffer] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      close_delay_1 <= 2'b00;
      close_delay_2 <= 2'b00;
    end
    else begin
      close_delay_1 <= close_now;
      close_delay_2 <= close_delay_1;
    end
  end

  assign close_hold = close_now | close_delay_1 | close_delay_2;
  assign limit[0]   = close_hold[0] ? 9'd0 : row_limit_a;
  assign limit[1]   = close_hold[1] ? 9'd0 : row_limit_b;

  // A flush waits until the buffer has no page left to drain, because the
  // closed page's length and flush flag are still in use by that drain.
  function automatic logic rows_free(input logic flush, input logic crosses, input logic [8:0] top_row,
                                     input logic next_top_row, input logic [8:0] own_limit,
                                     input logic [8:0] other_limit);
    logic own_free;
    logic other_free;
    own_free   = top_row < own_limit;
    other_free = ~crosses | ({8'd0, next_top_row} < other_limit);
    return flush ? own_limit[8] : (own_free & other_free);
  endfunction

  logic [2:0] slot_free;

  always_comb begin
    for (int k = 0; k < 3; k++)
      slot_free[k] = slot_valid[k] & rows_free(slots[k].flush, slots[k].crosses, slots[k].top_row,
                                               slots[k].next_top_row, limit[slots[k].buffer],
                                               limit[~slots[k].buffer]);
  end

  // --------------------------------------------------------------------------
  // Issue control
  // --------------------------------------------------------------------------

  logic         ready_q;
  logic         internal_go;
  logic         drop_mode;
  logic         zero_mode;
  logic         input_source;
  logic [63:0]  byte_mask;
  logic         input_last;
  logic [511:0] input_data;
  logic [63:0]  input_keep;

  logic         coming_last;
  logic [6:0]   coming_count;
  logic [63:0]  coming_mask;
  logic         late_held;
  logic         drop_coming;
  logic         accept;
  logic         source_issue;
  logic         issue;
  logic         early_coming;
  logic         late_coming;
  logic         drop_next;
  logic         zero_active;
  logic         hold_free;
  logic         hold_internal;
  logic         step_free;
  logic         step_flush;
  logic         step_first;
  logic         step_internal;
  logic         look_free;
  logic         look_internal;
  logic         ready_next;
  logic         internal_next;

  assign src_tready = ready_q & ~|src_reset;

  // Coming slot and late end
  assign coming_last  = input_valid ? slots[1].last : slots[0].last;
  assign coming_count = input_valid ? slots[1].count : slots[0].count;
  assign late_held    = input_valid & input_source & slots[0].last & ~input_last;
  assign drop_coming  = drop_mode | late_held;

  // Slot after next, both outcomes
  assign hold_free     = slot_free[{1'b0, input_valid}];
  assign hold_internal = slots[{1'b0, input_valid}].flush | (zero_mode & ~slots[{1'b0, input_valid}].first);
  assign step_free     = slot_free[{1'b0, input_valid} + 2'd1];
  assign step_flush    = slots[{1'b0, input_valid} + 2'd1].flush;
  assign step_first    = slots[{1'b0, input_valid} + 2'd1].first;

  // Keep the source pins to these few gates before the flops, because the
  // port budget leaves about 440 ps.
  assign accept        = src_tvalid & src_tready;
  assign source_issue  = accept & ~drop_coming;
  assign issue         = source_issue | internal_go;
  assign early_coming  = source_issue & src_tlast & ~coming_last;
  assign late_coming   = source_issue & ~src_tlast & coming_last;
  assign drop_next     = drop_coming & ~(accept & src_tlast);
  assign zero_active   = zero_mode | early_coming;
  assign step_internal = step_flush | (zero_active & ~step_first);
  assign look_free     = issue ? step_free : hold_free;
  assign look_internal = issue ? step_internal : hold_internal;

  assign ready_next    = drop_next | late_coming | (look_free & ~look_internal);
  assign internal_next = ~drop_next & ~late_coming & look_free & look_internal;

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q      <= 1'b0;
      internal_go  <= 1'b0;
      drop_mode    <= 1'b0;
      zero_mode    <= 1'b0;
      input_valid  <= 1'b0;
      input_source <= 1'b0;
    end
    else begin
      ready_q      <= ready_next;
      internal_go  <= internal_next;
      drop_mode    <= drop_next;
      zero_mode    <= zero_active & ~(issue & coming_last);
      input_valid  <= issue;
      input_source <= source_issue;
    end
  end

  // Byte mask of the coming slot
  always_comb begin
    for (int b = 0; b < 64; b++)
      coming_mask[b] = ~internal_go & (7'(b) < coming_count);
  end

  // Input register, straight from the pins
  always_ff @(posedge clk) begin
    input_data <= src_tdata;
    input_keep <= src_tkeep;
    input_last <= src_tlast;
    byte_mask  <= coming_mask;
  end

  // --------------------------------------------------------------------------
  // Stage 1: byte mask, unit checks, rotate by whole lanes
  // --------------------------------------------------------------------------

  logic [511:0] masked_data;
  logic         keep_wrong;
  logic         early_held;
  logic         unit_mismatch;
  logic         beat_mismatch;

  always_comb begin
    for (int b = 0; b < 64; b++)
      masked_data[8*b +: 8] = input_data[8*b +: 8] & {8{byte_mask[b]}};
  end

  assign keep_wrong    = input_keep != byte_mask;
  assign early_held    = input_source & input_last & ~slots[0].last;
  assign beat_mismatch = early_held | late_held | (input_source & slots[0].last & keep_wrong);

  always_ff @(posedge clk) begin
    if (reset)
      unit_mismatch <= 1'b0;
    else if (input_valid && !slots[0].flush)
      unit_mismatch <= ~slots[0].last & ((~slots[0].first & unit_mismatch) | beat_mismatch);
  end

  assign crc_valid        = input_valid & ~slots[0].flush;
  assign crc_data         = input_data;
  assign crc_keep         = byte_mask;
  assign crc_first        = slots[0].first;
  assign crc_last         = slots[0].last;
  assign crc_pad          = 6'd0 - slots[0].count[5:0];
  assign crc_skip         = slots[0].skip;
  assign crc_length_error = slots[0].load_error | (~slots[0].first & unit_mismatch) | beat_mismatch;

  logic         rotate_valid;
  logic [511:0] rotate_data;
  logic [511:0] lane_rotated;
  rotate_t      rotate_slot;

  always_comb begin
    logic [2:0] source_lane;
    for (int g = 0; g < 8; g++) begin
      source_lane              = 3'(g) - slots[0].column[5:3];
      lane_rotated[64*g +: 64] = masked_data[64*source_lane +: 64];
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      rotate_valid <= 1'b0;
    else
      rotate_valid <= input_valid;
  end

  always_ff @(posedge clk) begin
    rotate_data <= lane_rotated;
    rotate_slot.flush     <= slots[0].flush;
    rotate_slot.first     <= slots[0].first;
    rotate_slot.last      <= slots[0].last;
    rotate_slot.buffer    <= slots[0].buffer;
    rotate_slot.row       <= slots[0].row;
    rotate_slot.column    <= slots[0].column;
    rotate_slot.count     <= slots[0].count;
    rotate_slot.crosses   <= slots[0].crosses;
    rotate_slot.page_end  <= slots[0].page_end;
    rotate_slot.continued <= slots[0].continued;
    rotate_slot.page      <= slots[0].page;
    rotate_slot.segment   <= slots[0].segment;
  end

  // --------------------------------------------------------------------------
  // Stage 2: rotate by bytes, lane masks
  // --------------------------------------------------------------------------

  logic [511:0] byte_rotated;
  logic [6:0]   slot_end;
  logic [63:0]  this_mask;
  logic [63:0]  wrap_mask;

  always_comb begin
    logic [5:0] source_byte;
    for (int c = 0; c < 64; c++) begin
      source_byte            = 6'(c) - {3'd0, rotate_slot.column[2:0]};
      byte_rotated[8*c +: 8] = rotate_data[8*source_byte +: 8];
    end
  end

  assign slot_end = {1'b0, rotate_slot.column} + rotate_slot.count;

  always_comb begin
    for (int c = 0; c < 64; c++) begin
      this_mask[c] = (6'(c) >= rotate_slot.column) & (7'(c) < slot_end);
      wrap_mask[c] = 7'(c + 64) < slot_end;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      fill_valid <= 1'b0;
    else
      fill_valid <= rotate_valid;
  end

  always_ff @(posedge clk) begin
    fill_data        <= byte_rotated;
    fill_this_mask   <= this_mask;
    fill_wrap_mask   <= wrap_mask;
    fill_cross       <= rotate_slot.crosses;
    fill_buffer      <= rotate_slot.buffer;
    fill_row         <= rotate_slot.row;
    fill_column      <= rotate_slot.column;
    fill_unit_start  <= rotate_slot.first & ~rotate_slot.flush;
    fill_unit_end    <= rotate_slot.last & ~rotate_slot.flush;
    fill_end_in_next <= rotate_slot.last & rotate_slot.crosses;
    fill_page_end    <= rotate_slot.page_end;
    fill_continued   <= rotate_slot.continued;
    fill_flush       <= rotate_slot.flush;
    fill_page        <= rotate_slot.page;
    fill_segment_id  <= rotate_slot.segment;
  end

  assign aligner_idle = ~input_valid & ~rotate_valid & ~fill_valid & (slot_valid == 3'b000) &
                        ~generator_in_unit & ~head_valid & ~drop_mode & ~zero_mode;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Accepted beat at the fill port by edge 2
  beat_to_fill: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    $past(source_issue, 3) |-> fill_valid)
    else $error("accepted beat did not reach the fill port");

  // Lookahead consistency
  slot_for_beat: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    input_valid |-> slot_valid[0])
    else $error("slot issued without a context");

  internal_slot_ok: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    internal_go |-> ~ready_q)
    else $error("internal slot and source beat in one cycle");

endmodule
