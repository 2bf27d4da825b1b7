// ============================================================================
// gcr_slot_planner.sv
// Length table, page planning and unit descriptor issue
// ============================================================================

module gcr_slot_planner (
  input  logic         clk,
  input  logic         reset,
  input  logic [1:0]   len_reset,
  input  logic         scan_en,

  input  logic [127:0] len_data,
  input  logic         len_valid,
  output logic         len_ready,

  input  logic         segment_pending,
  input  logic         segment_unit_size,
  input  logic [19:0]  segment_page_base,
  input  logic [31:0]  segment_id,
  output logic         segment_take,
  input  logic         flush_request,

  output logic         desc_valid,
  input  logic         desc_ready,
  output logic         desc_flush,
  output logic [14:0]  desc_length,
  output logic [19:0]  desc_page,
  output logic [13:0]  desc_offset,
  output logic         desc_length_error,
  output logic [31:0]  desc_segment_id,

  input  logic         entry_free,
  output logic         entry_push,
  output logic [61:0]  entry_data,

  output logic         busy,
  output logic         segment_active,
  output logic         segment_done,
  output logic [19:0]  open_page
);

  localparam logic [15:0] SMALL_UNIT    = 16'd4096;
  localparam logic [15:0] LARGE_UNIT    = 16'd16384;
  localparam logic [15:0] SHORTEST_UNIT = 16'd4;
  localparam logic [17:0] PAYLOAD_BYTES = 18'd16368;
  localparam logic [17:0] EMPTY_PAGE    = 18'd16367;
  localparam logic [8:0]  LAST_WINDOW   = 9'd511;
  localparam logic [2:0]  RAW_DEPTH     = 3'd4;

  // --------------------------------------------------------------------------
  // Length load buffer
  // --------------------------------------------------------------------------

  logic [127:0] load_head;
  logic [127:0] load_tail;
  logic [1:0]   load_count;
  logic [1:0]   load_count_next;
  logic         load_ready_q;
  logic         load_accept;
  logic         load_drain;
  logic [9:0]   load_pointer;
  logic [9:0]   plan_pointer;
  logic         ring_full;
  logic         read_issue;

  assign len_ready       = load_ready_q & ~|len_reset;
  assign load_accept     = len_valid & len_ready;
  assign ring_full       = (load_pointer[9] != plan_pointer[9]) & (load_pointer[8:0] == plan_pointer[8:0]);
  assign load_drain      = (load_count != 2'd0) & ~ring_full & ~(read_issue & (plan_pointer[0] == load_pointer[0]));
  assign load_count_next = load_count + 2'(load_accept) - 2'(load_drain);

  always_ff @(posedge clk) begin
    if (reset) begin
      load_count   <= 2'd0;
      load_ready_q <= 1'b1;
      load_pointer <= 10'd0;
    end else begin
      load_count   <= load_count_next;
      load_ready_q <= load_count_next != 2'd2;
      load_pointer <= load_pointer + 10'(load_drain);
    end
  end

  // the head holds the oldest window
  logic load_head_enable;
  logic load_tail_enable;
  logic load_head_clk;
  logic load_tail_clk;

  assign load_head_enable = (load_accept & ((load_count == 2'd0) | ((load_count == 2'd1) & load_drain))) | (load_drain & (load_count == 2'd2));
  assign load_tail_enable = load_accept & (load_count == 2'd1) & ~load_drain;

  gcr_clock_gate u_load_head_gate (
    .clk         (clk),
    .enable      (load_head_enable | reset),
    .test_enable (scan_en),
    .gated_clk   (load_head_clk)
  );

  gcr_clock_gate u_load_tail_gate (
    .clk         (clk),
    .enable      (load_tail_enable | reset),
    .test_enable (scan_en),
    .gated_clk   (load_tail_clk)
  );

  always_ff @(posedge load_head_clk) begin
    load_head <= (load_count == 2'd2) ? load_tail : len_data;
  end

  always_ff @(posedge load_tail_clk) begin
    load_tail <= len_data;
  end

  // --------------------------------------------------------------------------
  // Length table
  // --------------------------------------------------------------------------

  // Window w sits in pair w[0] at row w[8:1]. Macro 2p holds slots 0 to 3 and
  // macro 2p+1 slots 4 to 7. When the loader and the planner want the same
  // pair, the planner reads and the loader waits a cycle.

  logic [1:0]   read_select;
  logic [1:0]   write_select;
  logic [1:0]   pair_enable;
  logic [1:0]   pair_write;
  logic [7:0]   pair_address [2];
  logic [127:0] table_write_data;
  logic [63:0]  table_read_data [4];

  assign read_select  = {read_issue & plan_pointer[0], read_issue & ~plan_pointer[0]};
  assign write_select = {load_drain & load_pointer[0], load_drain & ~load_pointer[0]};

  always_ff @(posedge clk) begin
    if (reset) begin
      pair_enable <= 2'b00;
      pair_write  <= 2'b00;
    end else begin
      pair_enable <= read_select | write_select;
      pair_write  <= write_select;
    end
  end

  always_ff @(posedge clk) begin
    pair_address[0] <= read_select[0] ? plan_pointer[8:1] : load_pointer[8:1];
    pair_address[1] <= read_select[1] ? plan_pointer[8:1] : load_pointer[8:1];
  end

  logic table_data_clk;

  gcr_clock_gate u_table_data_gate (
    .clk         (clk),
    .enable      (load_drain | reset),
    .test_enable (scan_en),
    .gated_clk   (table_data_clk)
  );

  always_ff @(posedge table_data_clk) begin
    table_write_data <= load_head;
  end

  for (genvar m = 0; m < 4; m++) begin : g_table
    gcr_sram_256x64 u_table (
      .clk          (clk),
      .chip_enable  (pair_enable[m/2]),
      .write_enable (pair_write[m/2]),
      .address      (pair_address[m/2]),
      .write_data   (table_write_data[64*(m%2) +: 64]),
      .read_data    (table_read_data[m])
    );
  end

  // --------------------------------------------------------------------------
  // Segment hand-over and window read
  // --------------------------------------------------------------------------

  logic        read_active;
  logic        read_tag;
  logic        read_last;
  logic [2:0]  raw_count;
  logic        request_valid;
  logic        request_pair;
  logic [8:0]  request_window;
  logic        request_tag;
  logic        return_valid;
  logic        return_pair;
  logic [8:0]  return_window;
  logic        return_tag;

  // per-segment values, indexed by the segment tag
  logic        unit_size_table      [2];
  logic [19:0] page_base_table      [2];
  logic [19:0] page_base_next_table [2];
  logic [31:0] segment_id_table     [2];

  // Every segment is 512 windows and the ring is 512 windows, so the low bits
  // of the plan pointer are the window number within the segment.
  assign read_last    = plan_pointer[8:0] == LAST_WINDOW;
  assign read_issue   = read_active & (load_pointer != plan_pointer) & ((raw_count + 3'(request_valid) + 3'(return_valid)) < RAW_DEPTH);
  assign segment_take = segment_pending & (~read_active | (read_issue & read_last));

  always_ff @(posedge clk) begin
    if (reset) begin
      read_active   <= 1'b0;
      read_tag      <= 1'b0;
      plan_pointer  <= 10'd0;
      request_valid <= 1'b0;
      return_valid  <= 1'b0;
    end else begin
      if (segment_take)
        read_active <= 1'b1;
      else if (read_issue & read_last)
        read_active <= 1'b0;
      if (segment_take)
        read_tag <= ~read_tag;
      plan_pointer  <= plan_pointer + 10'(read_issue);
      request_valid <= read_issue;
      return_valid  <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_pair   <= plan_pointer[0];
    request_window <= plan_pointer[8:0];
    request_tag    <= read_tag;
    return_pair    <= request_pair;
    return_window  <= request_window;
    return_tag     <= request_tag;
  end

  // The taken segment goes to the entry not in use by the reads. The entry
  // also holds PAGE_BASE + 1, so the page-end loop only selects a base.
  for (genvar t = 0; t < 2; t++) begin : g_segment_table
    logic        table_clk;
    logic        unit_size_q;
    logic [19:0] page_base_q;
    logic [19:0] page_base_next_q;
    logic [31:0] segment_id_q;

    gcr_clock_gate u_gate (
      .clk         (clk),
      .enable      ((segment_take & (read_tag != 1'(t))) | reset),
      .test_enable (scan_en),
      .gated_clk   (table_clk)
    );

    always_ff @(posedge table_clk) begin
      unit_size_q      <= segment_unit_size;
      page_base_q      <= segment_page_base;
      page_base_next_q <= segment_page_base + 20'd1;
      segment_id_q     <= segment_id;
    end

    assign unit_size_table[t]      = unit_size_q;
    assign page_base_table[t]      = page_base_q;
    assign page_base_next_table[t] = page_base_next_q;
    assign segment_id_table[t]     = segment_id_q;
  end

  // --------------------------------------------------------------------------
  // Raw window buffer
  // --------------------------------------------------------------------------

  // Reads are issued only with a free entry counted for every read in flight,
  // because the macro output cannot be held. The length checks are made as a
  // window enters the buffer, which keeps them out of the check stage's sums.
  // A length above the unit size is planned as the unit size, so that the
  // length field of the mapping update always holds the planned length.

  logic [127:0] table_window;
  logic         return_large;
  logic [14:0]  return_limit;
  logic [15:0]  return_length  [8];
  logic         return_over    [8];
  logic [14:0]  return_planned [8];
  logic [7:0]   return_live;
  logic [7:0]   return_error;

  assign table_window = return_pair ? {table_read_data[3], table_read_data[2]} : {table_read_data[1], table_read_data[0]};
  assign return_large = unit_size_table[return_tag];
  assign return_limit = return_large ? LARGE_UNIT[14:0] : SMALL_UNIT[14:0];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      return_length[i]  = table_window[16*i +: 16];
      return_live[i]    = return_length[i] != 16'd0;
      return_over[i]    = return_large ? (return_length[i] > LARGE_UNIT) : (return_length[i] > SMALL_UNIT);
      return_error[i]   = return_live[i] & ((return_length[i] < SHORTEST_UNIT) | return_over[i]);
      return_planned[i] = return_over[i] ? return_limit : return_length[i][14:0];
    end
  end

  logic [14:0]  raw_planned [4][8];
  logic [7:0]   raw_live    [4];
  logic [7:0]   raw_error   [4];
  logic [8:0]   raw_window  [4];
  logic         raw_tag     [4];
  logic [1:0]   raw_write_pointer;
  logic [3:0]   raw_head_select;
  logic         raw_pop;

  always_ff @(posedge clk) begin
    if (reset) begin
      raw_count         <= 3'd0;
      raw_write_pointer <= 2'd0;
      raw_head_select   <= 4'b0001;
    end else begin
      raw_count         <= raw_count + 3'(return_valid) - 3'(raw_pop);
      raw_write_pointer <= raw_write_pointer + 2'(return_valid);
      if (raw_pop)
        raw_head_select <= {raw_head_select[2:0], raw_head_select[3]};
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_raw_entry
    logic        entry_clk;
    logic [14:0] planned_q [8];
    logic [7:0]  live_q;
    logic [7:0]  error_q;
    logic [8:0]  window_q;
    logic        tag_q;

    gcr_clock_gate u_gate (
      .clk         (clk),
      .enable      ((return_valid & (raw_write_pointer == 2'(k))) | reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      planned_q <= return_planned;
      live_q    <= return_live;
      error_q   <= return_error;
      window_q  <= return_window;
      tag_q     <= return_tag;
    end

    assign raw_planned[k] = planned_q;
    assign raw_live[k]    = live_q;
    assign raw_error[k]   = error_q;
    assign raw_window[k]  = window_q;
    assign raw_tag[k]     = tag_q;
  end

  // --------------------------------------------------------------------------
  // Check stage: pair sums
  // --------------------------------------------------------------------------

  // Sums are carried in two parts, bits 7:0 with their carry and the bits
  // above, so that no stage ripples a carry through more than about ten
  // bits. check_low[q] adds the low parts of the half stage's sums of units
  // 0 to 2, 0 to 3, 4 to 6 and 4 to 7.

  logic [14:0]  head_planned [8];
  logic [7:0]   head_live;
  logic [7:0]   head_error;
  logic [8:0]   head_window;
  logic         head_tag;
  logic [8:0]   pair_low  [4];
  logic [7:0]   pair_high [4];
  logic [8:0]   low_part  [4];

  logic         check_valid;
  logic [14:0]  check_even_planned [4];
  logic [8:0]   check_pair_low     [4];
  logic [7:0]   check_pair_high    [4];
  logic [8:0]   check_low          [4];
  logic [7:0]   check_live;
  logic [7:0]   check_error;
  logic [8:0]   check_window;
  logic         check_tag;
  logic         check_ready;
  logic         half_ready;

  // one-hot head select keeps the wide read mux shallow
  always_comb begin
    for (int i = 0; i < 8; i++)
      head_planned[i] = 15'd0;
    head_live   = 8'd0;
    head_error  = 8'd0;
    head_window = 9'd0;
    head_tag    = 1'b0;
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 8; i++)
        head_planned[i] = head_planned[i] | (raw_head_select[k] ? raw_planned[k][i] : 15'd0);
      head_live   = head_live | (raw_head_select[k] ? raw_live[k] : 8'd0);
      head_error  = head_error | (raw_head_select[k] ? raw_error[k] : 8'd0);
      head_window = head_window | (raw_head_select[k] ? raw_window[k] : 9'd0);
      head_tag    = head_tag | (raw_head_select[k] & raw_tag[k]);
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      pair_low[i]  = {1'b0, head_planned[2*i][7:0]} + {1'b0, head_planned[2*i+1][7:0]};
      pair_high[i] = {1'b0, head_planned[2*i][14:8]} + {1'b0, head_planned[2*i+1][14:8]};
    end
    low_part[0] = {1'b0, pair_low[0][7:0]} + {1'b0, head_planned[2][7:0]};
    low_part[1] = {1'b0, pair_low[0][7:0]} + {1'b0, pair_low[1][7:0]};
    low_part[2] = {1'b0, pair_low[2][7:0]} + {1'b0, head_planned[6][7:0]};
    low_part[3] = {1'b0, pair_low[2][7:0]} + {1'b0, pair_low[3][7:0]};
  end

  assign check_ready = ~check_valid | half_ready;
  assign raw_pop     = (raw_count != 3'd0) & check_ready;

  always_ff @(posedge clk) begin
    if (reset)
      check_valid <= 1'b0;
    else if (check_ready)
      check_valid <= raw_count != 3'd0;
  end

  logic check_clk;

  gcr_clock_gate u_check_gate (
    .clk         (clk),
    .enable      (raw_pop | reset),
    .test_enable (scan_en),
    .gated_clk   (check_clk)
  );

  always_ff @(posedge check_clk) begin
    for (int i = 0; i < 4; i++) begin
      check_even_planned[i] <= head_planned[2*i];
      check_pair_low[i]     <= pair_low[i];
      check_pair_high[i]    <= pair_high[i];
      check_low[i]          <= low_part[i];
    end
    check_live   <= head_live;
    check_error  <= head_error;
    check_window <= head_window;
    check_tag    <= head_tag;
  end

  // --------------------------------------------------------------------------
  // Half stage: sums within each half window
  // --------------------------------------------------------------------------

  logic        half_valid;
  logic [16:0] half_low   [1:4];
  logic [16:0] half_upper [1:4];
  logic [9:0]  half_carry [1:4];
  logic [16:0] pair_sum   [4];
  logic [16:0] low_three;
  logic [16:0] low_sum;
  logic [16:0] upper_sum  [1:4];
  logic [7:0]  half_live;
  logic [7:0]  half_error;
  logic [8:0]  half_window;
  logic        half_tag;
  logic        prefix_ready;

  assign half_ready = ~half_valid | prefix_ready;

  // Each sum adds the carries of its low parts into its upper bits.
  // half_upper[i] sums units 4 to 3 + i. The prefix stage adds each to
  // half_low[4], and half_carry[i] gives it the low nine bits of that sum
  // with their carry.
  always_comb begin
    for (int i = 0; i < 4; i++)
      pair_sum[i] = {{1'b0, check_pair_high[i]} + 9'(check_pair_low[i][8]), check_pair_low[i][7:0]};
    low_three    = {{1'b0, check_pair_high[0]} + {2'b00, check_even_planned[1][14:8]} +
                    9'(check_pair_low[0][8]) + 9'(check_low[0][8]), check_low[0][7:0]};
    low_sum      = {{1'b0, check_pair_high[0]} + {1'b0, check_pair_high[1]} +
                    9'(check_pair_low[0][8]) + 9'(check_pair_low[1][8]) + 9'(check_low[1][8]), check_low[1][7:0]};
    upper_sum[1] = {2'b00, check_even_planned[2]};
    upper_sum[2] = pair_sum[2];
    upper_sum[3] = {{1'b0, check_pair_high[2]} + {2'b00, check_even_planned[3][14:8]} +
                    9'(check_pair_low[2][8]) + 9'(check_low[2][8]), check_low[2][7:0]};
    upper_sum[4] = {{1'b0, check_pair_high[2]} + {1'b0, check_pair_high[3]} +
                    9'(check_pair_low[2][8]) + 9'(check_pair_low[3][8]) + 9'(check_low[3][8]), check_low[3][7:0]};
  end

  always_ff @(posedge clk) begin
    if (reset)
      half_valid <= 1'b0;
    else if (half_ready)
      half_valid <= check_valid;
  end

  logic half_clk;

  gcr_clock_gate u_half_gate (
    .clk         (clk),
    .enable      ((check_valid & half_ready) | reset),
    .test_enable (scan_en),
    .gated_clk   (half_clk)
  );

  always_ff @(posedge half_clk) begin
    half_low[1] <= {2'b00, check_even_planned[0]};
    half_low[2] <= pair_sum[0];
    half_low[3] <= low_three;
    half_low[4] <= low_sum;
    for (int i = 1; i < 5; i++) begin
      half_upper[i] <= upper_sum[i];
      half_carry[i] <= {1'b0, low_sum[8:0]} + {1'b0, upper_sum[i][8:0]};
    end
    half_live   <= check_live;
    half_error  <= check_error;
    half_window <= check_window;
    half_tag    <= check_tag;
  end

  // --------------------------------------------------------------------------
  // Prefix stage: unit positions and window total
  // --------------------------------------------------------------------------

  // position[i] is the byte distance of unit i from the window start. The
  // window sum is negated on its way into the loop registers, so the loop
  // needs no subtractor and the sum and its negation sit in separate stages.

  logic [17:0] window_sum [1:4];

  logic        prefix_valid;
  logic [16:0] prefix_position [1:7];
  logic [17:0] prefix_sum;
  logic [14:0] prefix_total;
  logic [7:0]  prefix_live;
  logic [7:0]  prefix_error;
  logic [8:0]  prefix_window;
  logic        prefix_tag;
  logic        loop_ready;

  assign prefix_ready = ~prefix_valid | loop_ready;

  always_comb begin
    for (int i = 1; i < 5; i++)
      window_sum[i] = {{1'b0, half_low[4][16:9]} + {1'b0, half_upper[i][16:9]} + 9'(half_carry[i][9]),
                       half_carry[i][8:0]};
  end

  always_ff @(posedge clk) begin
    if (reset)
      prefix_valid <= 1'b0;
    else if (prefix_ready)
      prefix_valid <= half_valid;
  end

  logic prefix_clk;

  gcr_clock_gate u_prefix_gate (
    .clk         (clk),
    .enable      ((half_valid & prefix_ready) | reset),
    .test_enable (scan_en),
    .gated_clk   (prefix_clk)
  );

  always_ff @(posedge prefix_clk) begin
    for (int i = 1; i < 5; i++)
      prefix_position[i] <= half_low[i];
    for (int i = 5; i < 8; i++)
      prefix_position[i] <= window_sum[i - 4][16:0];
    prefix_sum         <= window_sum[4];
    prefix_total       <= window_sum[4][14:0];
    prefix_live        <= half_live;
    prefix_error       <= half_error;
    prefix_window      <= half_window;
    prefix_tag         <= half_tag;
  end

  // --------------------------------------------------------------------------
  // Loop stage: page-end loop
  // --------------------------------------------------------------------------

  // page_end_offset is E - 1, where E is the distance from the window start to
  // the end of the open page (16,368 when the page is empty). Holding E - 1
  // turns both page-end compares into sign tests of one addition each.

  logic [17:0] page_end_offset;
  logic [18:0] same_page_room;
  logic [18:0] next_page_room;
  logic        fits_same;
  logic        page_advance;
  logic        final_step;
  logic        page_empty;
  logic        load_base;
  logic [19:0] segment_base;
  logic [19:0] segment_base_next;
  logic [19:0] open_page_next;
  logic [19:0] current_page;
  logic [13:0] step_base;
  logic [19:0] step_page;
  logic [3:0]  pages_next [1:7];
  logic        flush_pending;
  logic        flush_take;
  logic        flush_marker;
  logic        loop_step;
  logic        loop_move;
  logic        plan_tag;
  logic        issue_ready;

  logic        loop_valid;
  logic        loop_started;
  logic [16:0] loop_position [1:7];
  logic [3:0]  loop_pages    [1:7];
  logic [18:0] loop_minus_total;
  logic [18:0] loop_cross_total;
  logic [14:0] loop_total;
  logic [7:0]  loop_live;
  logic [7:0]  loop_error;
  logic [8:0]  loop_window;
  logic        loop_tag;
  logic [13:0] loop_base;
  logic [19:0] loop_page;

  assign same_page_room = {1'b0, page_end_offset} + loop_minus_total;
  assign next_page_room = {1'b0, page_end_offset} + loop_cross_total;
  assign fits_same      = ~same_page_room[18];
  assign page_advance   = ~fits_same;
  assign final_step     = fits_same | ~next_page_room[18];

  // page base loads only when a segment starts on an empty page
  assign page_empty        = page_end_offset == EMPTY_PAGE;
  assign load_base         = ~loop_started & (loop_window == 9'd0) & page_empty;
  assign segment_base      = page_base_table[loop_tag];
  assign segment_base_next = page_base_next_table[loop_tag];
  assign open_page_next    = open_page + 20'd1;
  assign current_page      = load_base ? segment_base : open_page;

  // byte offset of the window start in the open page, less 16 per page end
  assign step_base = loop_started ? loop_base : ~page_end_offset[13:0];
  assign step_page = loop_started ? loop_page : current_page;

  // count the page ends at or before each unit start
  always_comb begin
    for (int i = 1; i < 8; i++)
      pages_next[i] = loop_pages[i] + 4'({1'b0, loop_position[i]} > page_end_offset);
  end

  // FLUSH goes in only between windows. A pending FLUSH holds back the first
  // step of the next window, or windows that take several steps would starve it.
  assign flush_take   = flush_pending & (~loop_valid | ~loop_started) & issue_ready;
  assign flush_marker = flush_take & ~page_empty;

  assign loop_step  = loop_valid & ~(flush_pending & ~loop_started) & (~final_step | issue_ready);
  assign loop_move  = loop_step & final_step;
  assign loop_ready = ~loop_valid | loop_move;

  always_ff @(posedge clk) begin
    if (reset) begin
      page_end_offset <= EMPTY_PAGE;
      open_page       <= 20'd0;
    end else if (flush_marker) begin
      page_end_offset <= EMPTY_PAGE;
      open_page       <= open_page_next;
    end else if (loop_step) begin
      if (fits_same)
        page_end_offset <= same_page_room[17:0];
      else if (final_step)
        page_end_offset <= next_page_room[17:0];
      else
        page_end_offset <= page_end_offset + PAYLOAD_BYTES;
      if (load_base)
        open_page <= page_advance ? segment_base_next : segment_base;
      else
        open_page <= page_advance ? open_page_next : open_page;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      flush_pending <= 1'b0;
      plan_tag      <= 1'b0;
    end else begin
      flush_pending <= flush_request | (flush_pending & ~flush_take);
      if (loop_move)
        plan_tag <= loop_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      loop_valid   <= 1'b0;
      loop_started <= 1'b0;
    end else if (loop_ready) begin
      loop_valid   <= prefix_valid;
      loop_started <= 1'b0;
    end else if (loop_step) begin
      loop_started <= 1'b1;
    end
  end

  logic loop_load;
  logic loop_extra_step;
  logic loop_clk;
  logic loop_count_clk;

  assign loop_load       = loop_ready & prefix_valid;
  assign loop_extra_step = loop_step & ~final_step;

  gcr_clock_gate u_loop_gate (
    .clk         (clk),
    .enable      (loop_load | reset),
    .test_enable (scan_en),
    .gated_clk   (loop_clk)
  );

  gcr_clock_gate u_loop_count_gate (
    .clk         (clk),
    .enable      (loop_load | loop_extra_step | reset),
    .test_enable (scan_en),
    .gated_clk   (loop_count_clk)
  );

  always_ff @(posedge loop_clk) begin
    loop_position    <= prefix_position;
    loop_minus_total <= 19'd0 - {1'b0, prefix_sum};
    loop_cross_total <= {1'b0, PAYLOAD_BYTES} - {1'b0, prefix_sum};
    loop_total       <= prefix_total;
    loop_live        <= prefix_live;
    loop_error       <= prefix_error;
    loop_window      <= prefix_window;
    loop_tag         <= prefix_tag;
  end

  always_ff @(posedge loop_count_clk) begin
    for (int i = 1; i < 8; i++)
      loop_pages[i] <= loop_load ? 4'd0 : pages_next[i];
    loop_base <= step_base;
    loop_page <= step_page;
  end

  // --------------------------------------------------------------------------
  // Issue stage
  // --------------------------------------------------------------------------

  logic        issue_valid;
  logic        issue_flush;
  logic [7:0]  issue_remaining;
  logic [14:0] issue_position [1:7];
  logic [3:0]  issue_pages    [1:7];
  logic [14:0] issue_total;
  logic [7:0]  issue_error;
  logic [13:0] issue_base;
  logic [19:0] issue_page;
  logic [8:0]  issue_window;
  logic        issue_tag;

  logic [7:0]  unit_select;
  logic [7:0]  remaining_after;
  logic [14:0] select_position;
  logic [14:0] select_end;
  logic [3:0]  select_pages;
  logic        select_error;
  logic [2:0]  select_index;
  logic [14:0] unit_length;
  logic [13:0] unit_offset;
  logic [19:0] unit_page;
  logic        fifo_space;
  logic        issue_unit;
  logic        issue_marker;
  logic        issue_done;
  logic [1:0]  desc_count;

  logic        segment_parity;
  logic        parity_flip;
  logic        any_issued;
  logic        unit_parity;

  // lowest remaining live unit
  assign unit_select     = issue_remaining & (~issue_remaining + 8'd1);
  assign remaining_after = issue_remaining & ~unit_select;

  always_comb begin
    select_position = 15'd0;
    select_end      = unit_select[7] ? issue_total : 15'd0;
    select_pages    = 4'd0;
    select_error    = unit_select[0] & issue_error[0];
    select_index    = 3'd0;
    for (int i = 1; i < 8; i++) begin
      select_position = select_position | (unit_select[i] ? issue_position[i] : 15'd0);
      select_end      = select_end | (unit_select[i-1] ? issue_position[i] : 15'd0);
      select_pages    = select_pages | (unit_select[i] ? issue_pages[i] : 4'd0);
      select_error    = select_error | (unit_select[i] & issue_error[i]);
      select_index    = select_index | (unit_select[i] ? 3'(i) : 3'd0);
    end
  end

  // A planned length is at most 16,384, so the low 15 bits of two positions
  // give it exactly.
  assign unit_length = select_end - select_position;

  // Each page end ahead of the unit drops 16,368 bytes, which is +16 modulo
  // the 16,384-byte page, and the page header takes those 16 bytes.
  assign unit_offset = select_position[13:0] + issue_base + {6'd0, select_pages, 4'd0};
  assign unit_page   = issue_page + 20'(select_pages);

  assign fifo_space   = desc_count != 2'd2;
  assign issue_unit   = issue_valid & ~issue_flush & (issue_remaining != 8'd0) & fifo_space & entry_free;
  assign issue_marker = issue_valid & issue_flush & fifo_space;
  assign issue_done   = issue_marker | (issue_valid & ~issue_flush & (issue_remaining == 8'd0)) | (issue_unit & (remaining_after == 8'd0));
  assign issue_ready  = ~issue_valid | issue_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid     <= 1'b0;
      issue_flush     <= 1'b0;
      issue_remaining <= 8'd0;
    end else if (loop_move) begin
      issue_valid     <= 1'b1;
      issue_flush     <= 1'b0;
      issue_remaining <= loop_live;
    end else if (flush_marker) begin
      issue_valid     <= 1'b1;
      issue_flush     <= 1'b1;
      issue_remaining <= 8'd0;
    end else begin
      if (issue_done)
        issue_valid <= 1'b0;
      if (issue_unit)
        issue_remaining <= remaining_after;
    end
  end

  // A marker also loads the unit fields, which it never uses.
  logic issue_clk;

  gcr_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (loop_move | flush_marker | reset),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    for (int i = 1; i < 8; i++)
      issue_position[i] <= loop_position[i][14:0];
    issue_pages  <= pages_next;
    issue_total  <= loop_total;
    issue_error  <= loop_error;
    issue_base   <= step_base;
    issue_page   <= flush_marker ? open_page : step_page;
    issue_window <= loop_window;
    issue_tag    <= flush_marker ? plan_tag : loop_tag;
  end

  // Segment parity changes at the first unit of each segment that has one.
  assign unit_parity = segment_parity ^ parity_flip;

  always_ff @(posedge clk) begin
    if (reset) begin
      segment_parity <= 1'b0;
      parity_flip    <= 1'b0;
      any_issued     <= 1'b0;
    end else begin
      if (issue_unit)
        segment_parity <= unit_parity;
      if (issue_unit)
        any_issued <= 1'b1;
      parity_flip <= (loop_move & (loop_window == 9'd0) & (any_issued | issue_unit)) | (parity_flip & ~issue_unit);
    end
  end

  assign segment_done = issue_done & ~issue_flush & (issue_window == LAST_WINDOW);

  // --------------------------------------------------------------------------
  // Descriptor FIFO and queue entry
  // --------------------------------------------------------------------------

  logic        desc_push;
  logic        desc_pop;
  logic [82:0] new_descriptor;
  logic [82:0] desc_head;
  logic [82:0] desc_tail;
  logic [11:0] unit_slot;

  assign unit_slot  = {issue_window, select_index};
  assign desc_push  = issue_unit | issue_marker;
  assign desc_pop   = desc_valid & desc_ready;

  // a marker has no unit selected, so its page is issue_page
  assign new_descriptor = {issue_flush, unit_length, unit_page, unit_offset, select_error, segment_id_table[issue_tag]};

  always_ff @(posedge clk) begin
    if (reset)
      desc_count <= 2'd0;
    else
      desc_count <= desc_count + 2'(desc_push) - 2'(desc_pop);
  end

  logic desc_head_enable;
  logic desc_tail_enable;
  logic desc_head_clk;
  logic desc_tail_clk;

  assign desc_head_enable = (desc_push & ((desc_count == 2'd0) | ((desc_count == 2'd1) & desc_pop))) | (desc_pop & (desc_count == 2'd2));
  assign desc_tail_enable = desc_push & (desc_count == 2'd1) & ~desc_pop;

  gcr_clock_gate u_desc_head_gate (
    .clk         (clk),
    .enable      (desc_head_enable | reset),
    .test_enable (scan_en),
    .gated_clk   (desc_head_clk)
  );

  gcr_clock_gate u_desc_tail_gate (
    .clk         (clk),
    .enable      (desc_tail_enable | reset),
    .test_enable (scan_en),
    .gated_clk   (desc_tail_clk)
  );

  always_ff @(posedge desc_head_clk) begin
    desc_head <= (desc_count == 2'd2) ? desc_tail : new_descriptor;
  end

  always_ff @(posedge desc_tail_clk) begin
    desc_tail <= new_descriptor;
  end

  assign desc_valid        = desc_count != 2'd0;
  assign desc_flush        = desc_head[82];
  assign desc_length       = desc_head[81:67];
  assign desc_page         = desc_head[66:47];
  assign desc_offset       = desc_head[46:33];
  assign desc_length_error = desc_head[32];
  assign desc_segment_id   = desc_head[31:0];

  assign entry_push = issue_unit;
  assign entry_data = {unit_parity, unit_length, unit_page, unit_offset, unit_slot};

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  logic [1:0] open_segments;

  // taken and not yet fully planned, at most the active one and the next
  always_ff @(posedge clk) begin
    if (reset)
      open_segments <= 2'd0;
    else
      open_segments <= open_segments + 2'(segment_take) - 2'(segment_done);
  end

  assign segment_active = open_segments != 2'd0;

  assign busy = read_active | request_valid | return_valid | (raw_count != 3'd0) | check_valid | half_valid | prefix_valid | loop_valid | issue_valid | desc_valid | flush_pending;

endmodule
