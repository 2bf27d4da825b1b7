// =============================================================================
// gcr_pairs_tb.sv: directed pair and length-table testbench of the packer
// =============================================================================

module gcr_pairs_tb;
  import gcr_model_pkg::*;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  real  period_ns = 0.937;
  logic clk = 0;
  logic reg_clk = 0;
  logic rst_n = 0;
  logic reg_rst_n = 0;

  // Edges are placed on absolute times so that rounding to the time precision
  // never stretches the period.
  initial begin
    real edge_ns;
    edge_ns = 0.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      edge_ns = edge_ns + period_ns / 2.0;
      #(edge_ns - $realtime);
      clk = 1;
      reg_clk = !reg_clk;
      edge_ns = edge_ns + period_ns / 2.0;
      #(edge_ns - $realtime);
      clk = 0;
    end
  end

  // Each reset is followed through two flops, as in the block. Outputs are
  // judged only once a first reset has acted, because the design starts in
  // any state.
  logic [1:0] core_sync = 2'b11;
  logic [1:0] reg_sync = 2'b11;
  bit         core_judged = 0;
  bit         reg_judged = 0;
  always @(posedge clk) core_sync <= {core_sync[0], rst_n};
  always @(posedge reg_clk) reg_sync <= {reg_sync[0], reg_rst_n};
  wire core_held = !core_sync[1];
  wire reg_held = !reg_sync[1];
  always @(posedge clk) core_judged <= core_judged || core_held;
  always @(posedge reg_clk) reg_judged <= reg_judged || reg_held;

  // offers in reset
  wire core_offer = !core_sync[0];
  wire reg_offer = !reg_sync[0];

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------

  logic [511:0] src_tdata = 0;
  logic [63:0]  src_tkeep = 0;
  logic         src_tlast = 0;
  logic         src_tvalid = 0;
  wire          src_tready;
  wire  [511:0] dst_tdata;
  wire  [63:0]  dst_tkeep;
  wire          dst_tlast;
  wire          dst_tvalid;
  logic         dst_tready = 0;
  logic [127:0] len_data = 0;
  logic         len_valid = 0;
  wire          len_ready;
  wire  [63:0]  map_data;
  wire          map_valid;
  logic         map_ready = 0;
  logic [11:0]  axil_awaddr = 0;
  logic         axil_awvalid = 0;
  wire          axil_awready;
  logic [31:0]  axil_wdata = 0;
  logic [3:0]   axil_wstrb = 0;
  logic         axil_wvalid = 0;
  wire          axil_wready;
  wire  [1:0]   axil_bresp;
  wire          axil_bvalid;
  logic         axil_bready = 0;
  logic [11:0]  axil_araddr = 0;
  logic         axil_arvalid = 0;
  wire          axil_arready;
  wire  [31:0]  axil_rdata;
  wire  [1:0]   axil_rresp;
  wire          axil_rvalid;
  logic         axil_rready = 0;
  logic         scan_en = 0;
  logic         scan_mode = 0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  gcr_packer dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .src_tdata    (src_tdata),
    .src_tkeep    (src_tkeep),
    .src_tlast    (src_tlast),
    .src_tvalid   (src_tvalid),
    .src_tready   (src_tready),
    .dst_tdata    (dst_tdata),
    .dst_tkeep    (dst_tkeep),
    .dst_tlast    (dst_tlast),
    .dst_tvalid   (dst_tvalid),
    .dst_tready   (dst_tready),
    .len_data     (len_data),
    .len_valid    (len_valid),
    .len_ready    (len_ready),
    .map_data     (map_data),
    .map_valid    (map_valid),
    .map_ready    (map_ready),
    .axil_awaddr  (axil_awaddr),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_bresp   (axil_bresp),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_araddr  (axil_araddr),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [11:0] RegId           = 12'h000;
  localparam logic [11:0] RegControl      = 12'h004;
  localparam logic [11:0] RegStatus       = 12'h008;
  localparam logic [11:0] RegUnitSize     = 12'h00C;
  localparam logic [11:0] RegPageBase     = 12'h010;
  localparam logic [11:0] RegSegmentId    = 12'h014;
  localparam logic [11:0] RegSegmentsDone = 12'h020;
  localparam logic [11:0] RegPagesClosed  = 12'h024;
  localparam logic [11:0] RegUnitsMoved   = 12'h028;
  localparam logic [11:0] RegCrcErrors    = 12'h02C;
  localparam logic [11:0] RegLengthErrors = 12'h030;
  localparam logic [11:0] RegOpenPage     = 12'h034;
  localparam logic [11:0] RegLastError    = 12'h038;

  localparam logic [31:0] CommandStart = 32'h1;
  localparam logic [31:0] CommandFlush = 32'h2;

  localparam int StatusActive        = 0;
  localparam int StatusStartPending  = 1;
  localparam int StatusIdle          = 2;
  localparam int StatusCoreResetSeen = 8;

  localparam int RespOkay = 0;
  localparam int RespLost = -1;

  // buffer geometry
  localparam int unsigned PairBytes = 16;
  localparam int unsigned RowOneAt  = BeatBytes - HeaderBytes;

  // ---------------------------------------------------------------------------
  // Failure reporting
  // ---------------------------------------------------------------------------

  int unsigned cycle = 0;
  int          errors = 0;
  string       first_failure = "";
  string       test_name;

  always @(posedge clk) cycle <= cycle + 1;

  localparam int ErrorLimit = 100;

  function automatic void fail(string message);
    errors++;
    if (errors == 1)
      first_failure = message;
    $error("cycle %0d: %s", cycle, message);
    if (errors >= ErrorLimit)
      finish_run();
  endfunction

  function automatic string show_update(logic [63:0] value);
    return $sformatf("slot %0d offset %0d page %05h length %0d parity %0d crc %0d length_error %0d",
                     value[11:0], value[25:12], value[45:26], value[60:46], value[61], value[62],
                     value[63]);
  endfunction

  function automatic string show_header(logic [511:0] beat);
    string text = "";
    for (int k = 0; k < HeaderBytes; k++)
      text = {text, $sformatf("%02h ", beat[8*k +: 8])};
    return text;
  endfunction

  // ---------------------------------------------------------------------------
  // Random choices
  // ---------------------------------------------------------------------------

  function automatic int unsigned pick(int unsigned low, int unsigned high);
    return low + ($urandom % (high - low + 1));
  endfunction

  function automatic bit chance(int unsigned percent);
    return ($urandom % 100) < percent;
  endfunction

  function automatic logic [511:0] random_wide();
    logic [511:0] value;
    for (int k = 0; k < 16; k++)
      value[32*k +: 32] = $urandom;
    return value;
  endfunction

  // 0 to count - 1 in random order
  function automatic void shuffled(int unsigned count, ref int unsigned order[$]);
    order.delete();
    for (int unsigned n = 0; n < count; n++)
      order.push_back(n);
    for (int unsigned n = count; n > 1; n--) begin
      int unsigned other = $urandom % n;
      int unsigned value = order[n - 1];
      order[n - 1] = order[other];
      order[other] = value;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Reference model
  // ---------------------------------------------------------------------------

  gcr_model    model = new();
  crc32_engine crc = new();

  // Place of each source beat, worked out from the model when it is queued.
  // Position is the page byte of the beat's first byte, page the ordinal of
  // that page since the core reset.
  typedef struct {
    int unsigned window;
    int unsigned gap;
    int unsigned page;
    int unsigned position;
    int unsigned bytes;
    bit          opens;
    bit          closes;
  } beat_info_t;

  function automatic int unsigned column_of(beat_info_t info);
    return info.position % BeatBytes;
  endfunction

  function automatic bit crosses_page(beat_info_t info);
    return info.position + info.bytes > PageBytes;
  endfunction

  // boundary pair in one page
  function automatic bit splits_pair(beat_info_t info);
    int unsigned column = column_of(info);
    return column % PairBytes != 0 && !crosses_page(info) &&
           info.bytes > BeatBytes - column % PairBytes;
  endfunction

  // ---------------------------------------------------------------------------
  // Length loader
  // ---------------------------------------------------------------------------

  logic [127:0] len_windows[$];
  int unsigned  len_gaps[$];
  int unsigned  len_next = 0;
  int unsigned  len_following = 0;
  int unsigned  len_limit = '1;
  int unsigned  len_idle = 0;
  int unsigned  len_wait = 0;
  bit           len_real = 0;

  always @(posedge clk) begin
    if (core_offer) begin
      len_real <= 0;
      len_valid <= 1;
      len_data <= random_wide()[127:0];
      len_wait = 0;
    end else begin
      len_following = len_next;
      if (len_valid && len_real && len_ready) begin
        len_following++;
        len_wait = 0;
      end else
        len_wait++;
      len_next <= len_following;
      if (!(len_valid && len_real && !len_ready)) begin
        if (len_following < len_windows.size() && len_following < len_limit &&
            len_wait >= len_gaps[len_following] && !chance(len_idle)) begin
          len_real <= 1;
          len_valid <= 1;
          len_data <= len_windows[len_following];
        end else begin
          len_real <= 0;
          len_valid <= 0;
          len_data <= random_wide()[127:0];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Source driver
  // ---------------------------------------------------------------------------

  beat_t       src_beats[$];
  beat_info_t  src_info[$];
  int unsigned src_next = 0;
  int unsigned src_following = 0;
  int unsigned src_limit = '1;
  int unsigned src_idle = 0;
  int unsigned src_wait = 0;
  bit          src_real = 0;

  always @(posedge clk) begin
    if (core_offer) begin
      src_real <= 0;
      src_tvalid <= 1;
      src_tdata <= random_wide();
      src_tkeep <= {$urandom, $urandom};
      src_tlast <= 1'($urandom);
      src_wait = 0;
    end else begin
      src_following = src_next;
      if (src_tvalid && src_real && src_tready) begin
        if (src_info[src_next].window >= len_next)
          fail($sformatf("source beat %0d taken before its window %0d was loaded", src_next,
                         src_info[src_next].window));
        note_source_beat(src_next);
        src_following++;
        src_wait = 0;
      end else
        src_wait++;
      src_next <= src_following;
      if (!(src_tvalid && src_real && !src_tready)) begin
        if (src_following < src_beats.size() && src_following < src_limit &&
            src_wait >= src_info[src_following].gap && !chance(src_idle)) begin
          src_real <= 1;
          src_tvalid <= 1;
          src_tdata <= src_beats[src_following].data;
          src_tkeep <= src_beats[src_following].keep;
          src_tlast <= src_beats[src_following].last;
        end else begin
          src_real <= 0;
          src_tvalid <= 0;
          src_tdata <= random_wide();
          src_tkeep <= {$urandom, $urandom};
          src_tlast <= 1'($urandom);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Destination and mapping ready
  // ---------------------------------------------------------------------------

  int unsigned dst_stall = 0;
  int unsigned map_stall = 0;

  // While dst_toggle is set, each page takes a new pattern at its last beat:
  // a square wave, random stalls or ready held high.
  bit          dst_toggle = 0;
  int unsigned toggle_high = 1;
  int unsigned toggle_low = 0;
  int unsigned toggle_random = 0;
  int unsigned toggle_phase = 0;

  function automatic bit toggle_stall();
    if (!dst_toggle)
      return 0;
    if (dst_tvalid && dst_tready && dst_tlast) begin
      toggle_random = 0;
      toggle_phase = 0;
      case ($urandom % 4)
        0: begin
          toggle_high = pick(1, 3);
          toggle_low = pick(1, 3);
        end
        1: begin
          toggle_high = pick(2, 9);
          toggle_low = pick(1, 14);
        end
        2: toggle_random = pick(30, 70);
        default: begin
          toggle_high = 1;
          toggle_low = 0;
        end
      endcase
    end
    if (toggle_random > 0)
      return chance(toggle_random);
    toggle_phase = (toggle_phase + 1) % (toggle_high + toggle_low);
    return toggle_phase >= toggle_high;
  endfunction

  logic [15:0] ready_history = '1;

  always @(posedge clk) begin
    bit toggled;
    toggled = toggle_stall();
    ready_history <= {ready_history[14:0], dst_tready};
    dst_tready <= core_offer || (!chance(dst_stall) && !toggled);
    map_ready <= core_offer || !chance(map_stall);
  end

  // ---------------------------------------------------------------------------
  // Destination monitor
  // ---------------------------------------------------------------------------

  // A page is under way from its beat 0 to its last beat. With dst_tready
  // high it may wait at most DrainWaitBound cycles for a beat, and none at
  // all when dst_tready has been high since its beat 0.
  localparam int unsigned DrainWaitBound = 8;

  int unsigned  dst_beat = 0;
  bit           dst_page_error = 0;
  bit           dst_ready_run = 0;
  bit           dst_waiting = 0;
  logic [576:0] dst_held;
  int unsigned  pages_seen = 0;
  int unsigned  pages_total = 0;
  int unsigned  pages_done = 0;
  int unsigned  page_first_cycle[$];
  int unsigned  page_last_cycle[$];
  bit           page_was_flushed[$];
  int unsigned  drain_wait = 0;
  int unsigned  drain_wait_most = 0;

  task automatic check_beat();
    gcr_page      page;
    logic [511:0] expected;

    if (model.pages.size() == 0) begin
      fail($sformatf("dst beat %0d with no page expected", dst_beat));
      dst_beat = (dst_beat + 1) % PageBeats;
      return;
    end
    page = model.pages[0];
    expected = page.beats[dst_beat];

    if (dst_tkeep !== '1)
      fail($sformatf("page %05h beat %0d: dst_tkeep %h", page.number, dst_beat, dst_tkeep));
    if (dst_tlast !== (dst_beat == PageBeats - 1))
      fail($sformatf("page %05h beat %0d: dst_tlast %b", page.number, dst_beat, dst_tlast));
    if (dst_tdata !== expected && !dst_page_error) begin
      int first = 0;
      while (dst_tdata[8*first +: 8] === expected[8*first +: 8])
        first++;
      dst_page_error = 1;
      if (dst_beat == 0 && first < HeaderBytes)
        fail($sformatf("page %05h header %s, expected %s", page.number, show_header(dst_tdata),
                       show_header(expected)));
      else
        fail($sformatf("page %05h beat %0d byte %0d (page byte %0d, pair %0d) is %02h, expected %02h",
                       page.number, dst_beat, first, BeatBytes*dst_beat + first, first / PairBytes,
                       dst_tdata[8*first +: 8], expected[8*first +: 8]));
    end

    if (dst_beat == 0) begin
      page_first_cycle.push_back(cycle);
      dst_ready_run = 1;
    end
    dst_beat++;
    if (dst_beat == PageBeats) begin
      page_last_cycle.push_back(cycle);
      page_was_flushed.push_back(page.flushed);
      void'(model.pages.pop_front());
      pages_seen++;
      pages_total++;
      dst_beat = 0;
      dst_page_error = 0;
    end
  endtask

  always @(posedge clk) begin
    if (core_held) begin
      if (dst_tvalid)
        fail("dst_tvalid high in core reset");
      dst_beat = 0;
      dst_page_error = 0;
      dst_waiting = 0;
      drain_wait = 0;
      pages_seen = 0;
    end else if (core_judged) begin
      if (dst_waiting && !(dst_tvalid && {dst_tdata, dst_tkeep, dst_tlast} === dst_held))
        fail("dst beat dropped or changed before it was taken");
      if (dst_beat > 0 && dst_tready && !dst_tvalid) begin
        drain_wait++;
        if (drain_wait == DrainWaitBound + 1)
          fail($sformatf("beat %0d of a page waits over %0d cycles with dst_tready high", dst_beat,
                         DrainWaitBound));
        if (drain_wait > drain_wait_most)
          drain_wait_most = drain_wait;
      end else
        drain_wait = 0;
      if (dst_beat > 0 && !dst_tready)
        dst_ready_run = 0;
      if (dst_tvalid && dst_tready)
        check_beat();
      else if (dst_beat > 0 && dst_ready_run && dst_tready && !dst_tvalid)
        fail($sformatf("gap at beat %0d of a page while dst_tready was held high", dst_beat));
      dst_waiting = dst_tvalid && !dst_tready;
      dst_held = {dst_tdata, dst_tkeep, dst_tlast};
    end
    pages_done <= pages_seen;
  end

  // ---------------------------------------------------------------------------
  // Mapping monitor
  // ---------------------------------------------------------------------------

  int unsigned updates_seen = 0;
  bit          map_waiting = 0;
  logic [63:0] map_held;
  logic [63:0] map_expected;

  always @(posedge clk) begin
    if (core_held) begin
      if (map_valid)
        fail("map_valid high in core reset");
      map_waiting = 0;
    end else if (core_judged) begin
      if (map_waiting && !(map_valid && map_data === map_held))
        fail("mapping update dropped or changed before it was taken");
      if (map_valid && map_ready) begin
        if (model.updates.size() == 0)
          fail($sformatf("unexpected mapping update: %s", show_update(map_data)));
        else begin
          map_expected = model.updates.pop_front();
          if (map_data !== map_expected)
            fail($sformatf("mapping update: %s, expected %s", show_update(map_data),
                           show_update(map_expected)));
        end
        updates_seen++;
      end
      map_waiting = map_valid && !map_ready;
      map_held = map_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Ports in reset
  // ---------------------------------------------------------------------------

  always @(posedge clk)
    if (core_held) begin
      if (src_tready)
        fail("src_tready high in core reset");
      if (len_ready)
        fail("len_ready high in core reset");
    end

  always @(posedge reg_clk)
    if (reg_held && (axil_awready || axil_wready || axil_arready || axil_bvalid || axil_rvalid))
      fail($sformatf("register port active in register reset: aw %b w %b ar %b b %b r %b",
                     axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid));

  // ---------------------------------------------------------------------------
  // Case counters
  // ---------------------------------------------------------------------------

  // Counts by the column of the beat's first byte. A boundary beat is one
  // whose first pair takes bytes of two rows, and the beat after it is
  // counted by its distance.
  int unsigned start_full      [BeatBytes];
  int unsigned start_partial   [BeatBytes];
  int unsigned pair_next_edge  [BeatBytes];
  int unsigned pair_next_beat  [BeatBytes];
  int unsigned pair_after_gap  [BeatBytes];
  int unsigned pair_in_row_zero[BeatBytes];
  int unsigned cross_any       [BeatBytes];
  int unsigned cross_row_one   [BeatBytes];
  int unsigned cross_draining  [BeatBytes];
  int unsigned cross_held      [BeatBytes];
  int unsigned split_going_on  [BeatBytes];
  int unsigned split_ending    [BeatBytes];
  int unsigned last_taken_cycle = 0;

  // A beat for a reset to aim at
  bit          target_armed = 0;
  int unsigned target_page = '1;
  int unsigned target_row_from = 0;
  bit          target_seen = 0;
  beat_info_t  target_info;

  function automatic void clear_counts();
    for (int c = 0; c < BeatBytes; c++) begin
      start_full[c] = 0;
      start_partial[c] = 0;
      pair_next_edge[c] = 0;
      pair_next_beat[c] = 0;
      pair_after_gap[c] = 0;
      pair_in_row_zero[c] = 0;
      cross_any[c] = 0;
      cross_row_one[c] = 0;
      cross_draining[c] = 0;
      cross_held[c] = 0;
      split_going_on[c] = 0;
      split_ending[c] = 0;
    end
  endfunction

  function automatic void note_source_beat(int unsigned index);
    beat_info_t  info = src_info[index];
    int unsigned column = column_of(info);

    if (info.bytes == BeatBytes)
      start_full[column]++;
    else if (info.bytes > 0)
      start_partial[column]++;

    if (index > 0 && splits_pair(src_info[index - 1])) begin
      int unsigned previous = column_of(src_info[index - 1]);
      if (cycle == last_taken_cycle + 1)
        pair_next_beat[previous]++;
      if (!info.opens && cycle == last_taken_cycle + 1)
        pair_next_edge[previous]++;
      else if (!info.opens && cycle >= last_taken_cycle + 4)
        pair_after_gap[previous]++;
    end
    if (splits_pair(info) && info.position < BeatBytes)
      pair_in_row_zero[column]++;

    if (crosses_page(info)) begin
      cross_any[column]++;
      if (info.position + info.bytes > PageBytes + RowOneAt)
        cross_row_one[column]++;
      if (info.page > 0 && pages_done < info.page)
        cross_draining[column]++;
      if (ready_history != '1)
        cross_held[column]++;
      if (column % PairBytes != 0) begin
        if (info.closes)
          split_ending[column]++;
        else
          split_going_on[column]++;
      end
    end

    if (target_armed && splits_pair(info) && info.position / BeatBytes >= target_row_from &&
        (target_page == '1 || info.page == target_page)) begin
      target_armed = 0;
      target_seen = 1;
      target_info = info;
    end
    last_taken_cycle = cycle;
  endfunction

  function automatic string show_columns(int unsigned counts[BeatBytes], int unsigned from,
                                         int unsigned to);
    string text = "";
    for (int unsigned c = from; c <= to; c++)
      text = {text, $sformatf(" %0d", counts[c])};
    return text;
  endfunction

  function automatic void require(bit condition, string message);
    if (!condition)
      fail({"case not reached: ", message});
  endfunction

  // ---------------------------------------------------------------------------
  // Register port master
  // ---------------------------------------------------------------------------

  // One process drives every AXI4-Lite input, so that the offer in reset and
  // the accesses never write the same signal at one edge.
  typedef struct {
    logic [11:0] address;
    logic [31:0] value;
  } access_t;

  access_t     write_queue[$];
  access_t     read_queue[$];
  int          write_results[$];
  logic [31:0] read_values[$];
  int          read_results[$];
  bit          write_busy = 0;
  bit          aw_taken = 0;
  bit          w_taken = 0;
  access_t     write_now;
  bit          read_busy = 0;
  bit          ar_taken = 0;
  access_t     read_now;
  bit          b_waiting = 0;
  logic [1:0]  b_held;
  bit          r_waiting = 0;
  logic [33:0] r_held;

  always @(posedge reg_clk) begin
    if (!reg_held && reg_judged) begin
      if (b_waiting && !(axil_bvalid && axil_bresp === b_held))
        fail("write response dropped or changed before it was taken");
      if (r_waiting && !(axil_rvalid && {axil_rresp, axil_rdata} === r_held))
        fail("read response dropped or changed before it was taken");
    end
    b_waiting = !reg_held && axil_bvalid && !axil_bready;
    b_held = axil_bresp;
    r_waiting = !reg_held && axil_rvalid && !axil_rready;
    r_held = {axil_rresp, axil_rdata};

    // transfers at this edge
    if (write_busy) begin
      if (axil_awvalid && axil_awready)
        aw_taken = 1;
      if (axil_wvalid && axil_wready)
        w_taken = 1;
      if (axil_bvalid && axil_bready) begin
        write_results.push_back(int'(axil_bresp));
        write_busy = 0;
      end
    end else if (axil_bvalid && axil_bready && !reg_offer && reg_judged)
      fail("write response with no write outstanding");
    if (read_busy) begin
      if (axil_arvalid && axil_arready)
        ar_taken = 1;
      if (axil_rvalid && axil_rready) begin
        read_values.push_back(axil_rdata);
        read_results.push_back(int'(axil_rresp));
        read_busy = 0;
      end
    end else if (axil_rvalid && axil_rready && !reg_offer && reg_judged)
      fail("read response with no read outstanding");

    if (reg_offer) begin
      // the register reset drops the access in progress
      if (write_busy) begin
        write_results.push_back(RespLost);
        write_busy = 0;
      end
      if (read_busy) begin
        read_values.push_back('x);
        read_results.push_back(RespLost);
        read_busy = 0;
      end
      axil_awvalid <= 1;
      axil_awaddr <= RegId;
      axil_wvalid <= 1;
      axil_wdata <= $urandom;
      axil_wstrb <= 4'hF;
      axil_bready <= 1;
      axil_arvalid <= 1;
      axil_araddr <= 12'($urandom);
      axil_rready <= 1;
    end else begin
      if (!write_busy && write_queue.size() > 0) begin
        write_now = write_queue.pop_front();
        write_busy = 1;
        aw_taken = 0;
        w_taken = 0;
      end
      if (!read_busy && read_queue.size() > 0) begin
        read_now = read_queue.pop_front();
        read_busy = 1;
        ar_taken = 0;
      end
      axil_awvalid <= write_busy && !aw_taken;
      axil_awaddr <= write_busy ? write_now.address : 12'($urandom);
      axil_wvalid <= write_busy && !w_taken;
      axil_wdata <= write_busy ? write_now.value : $urandom;
      axil_wstrb <= write_busy ? 4'hF : 4'($urandom);
      axil_bready <= write_busy && aw_taken && w_taken;
      axil_arvalid <= read_busy && !ar_taken;
      axil_araddr <= read_busy ? read_now.address : 12'($urandom);
      axil_rready <= read_busy && ar_taken;
    end
  end

  // ---------------------------------------------------------------------------
  // Register access tasks
  // ---------------------------------------------------------------------------

  int unsigned writes_issued = 0;
  int unsigned reads_issued = 0;

  task automatic write_access(input logic [11:0] address, input logic [31:0] value,
                              output int response);
    int unsigned index = writes_issued;
    writes_issued++;
    write_queue.push_back('{address, value});
    while (write_results.size() <= index)
      @(posedge reg_clk);
    response = write_results[index];
  endtask

  task automatic read_access(input logic [11:0] address, output logic [31:0] value,
                             output int response);
    int unsigned index = reads_issued;
    reads_issued++;
    read_queue.push_back('{address, 32'd0});
    while (read_results.size() <= index)
      @(posedge reg_clk);
    value = read_values[index];
    response = read_results[index];
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] value);
    int response;
    write_access(address, value, response);
    if (response != RespOkay)
      fail($sformatf("write of %h to %03h: response %0d", value, address, response));
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] value);
    int response;
    read_access(address, value, response);
    if (response != RespOkay)
      fail($sformatf("read of %03h: response %0d", address, response));
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask,
                            string what);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("register %03h %s reads %h, expected %h (mask %h)", address, what, value,
                     expected, mask));
  endtask

  task automatic status_read(output logic [31:0] value);
    reg_read(RegStatus, value);
  endtask

  task automatic clear_reset_seen();
    reg_write(RegStatus, 32'd1 << StatusCoreResetSeen);
  endtask

  // ---------------------------------------------------------------------------
  // Watchdog
  // ---------------------------------------------------------------------------

  int unsigned quiet_cycles = 0;
  int unsigned quiet_limit = 40000;
  int unsigned cycle_limit = 500000;

  always @(posedge clk) begin
    if ((src_tvalid && src_tready) || (dst_tvalid && dst_tready) || (len_valid && len_ready) ||
        (map_valid && map_ready))
      quiet_cycles <= 0;
    else
      quiet_cycles <= quiet_cycles + 1;
    if (quiet_cycles > quiet_limit || cycle > cycle_limit) begin
      fail($sformatf("watchdog at cycle %0d: %0d quiet cycles; beats %0d of %0d sent, windows %0d of %0d, %0d pages and %0d updates still expected",
                     cycle, quiet_cycles, src_next, src_beats.size(), len_next, len_windows.size(),
                     model.pages.size(), model.updates.size()));
      finish_run();
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus building
  // ---------------------------------------------------------------------------

  // A unit paced at the source: lead_gap idle cycles before its first beat
  // and beat_gap before each later one
  class paced_unit extends gcr_unit;
    int unsigned lead_gap;
    int unsigned beat_gap;
  endclass

  int unsigned build_slot = 0;
  int unsigned build_space = PayloadBytes;
  int unsigned build_lead_gap = 0;
  int unsigned build_beat_gap = 0;

  function automatic gcr_segment new_segment(bit large_units);
    gcr_segment segment = new();
    segment.large_units = large_units;
    segment.page_base = 20'($urandom);
    segment.segment_id = $urandom;
    foreach (segment.lengths[i])
      segment.lengths[i] = '0;
    foreach (segment.flushes[w])
      segment.flushes[w] = 0;
    build_slot = 0;
    return segment;
  endfunction

  function automatic int unsigned space_after(int unsigned space, int unsigned planned);
    while (planned >= space) begin
      planned -= space;
      space = PayloadBytes;
    end
    return space - planned;
  endfunction

  typedef enum {
    UnitGood,
    UnitEarlyLast,
    UnitLateLast
  } unit_kind_t;

  // Unit at the next slot. An early tlast ends it after amount beats, and a
  // late one follows its planned last beat by amount beats.
  function automatic void put(gcr_segment segment, int unsigned length,
                              unit_kind_t kind = UnitGood, int unsigned amount = 1);
    paced_unit   unit = new();
    logic [7:0]  bytes[];
    int unsigned beats;
    if (build_slot >= SegmentSlots) begin
      fail("stimulus overruns a segment");
      return;
    end
    if (length > segment.unit_size() || length == 0)
      fail($sformatf("stimulus unit of %0d bytes", length));
    build_bytes(crc, length, bytes);
    build_beats(bytes, unit.beats);
    beats = unit.beats.size();
    case (kind)
      UnitEarlyLast: begin
        while (unit.beats.size() > amount && unit.beats.size() > 1)
          void'(unit.beats.pop_back());
        unit.beats[unit.beats.size() - 1].last = 1;
      end
      UnitLateLast: begin
        unit.beats[beats - 1].last = 0;
        unit.beats[beats - 1].keep = '1;
        for (int unsigned n = 0; n < amount; n++) begin
          beat_t extra;
          extra.data = random_wide();
          extra.keep = '1;
          extra.last = (n == amount - 1);
          unit.beats.push_back(extra);
        end
      end
      default: ;
    endcase
    unit.slot = build_slot;
    unit.length = length;
    unit.lead_gap = build_lead_gap;
    unit.beat_gap = build_beat_gap;
    segment.lengths[build_slot] = 16'(length);
    segment.units[build_slot] = unit;
    build_slot++;
    build_space = space_after(build_space, length);
  endfunction

  // Fill to a given number of bytes left in a page
  function automatic void fill_to(gcr_segment segment, int unsigned left);
    int unsigned size = segment.unit_size();
    int unsigned need = (build_space >= left + 4) ? build_space - left
                                                   : build_space + PayloadBytes - left;
    while (need > 0) begin
      int unsigned chunk = (need > size) ? size : need;
      if (need - chunk > 0 && need - chunk < 4)
        chunk -= 4;
      put(segment, chunk);
      need -= chunk;
    end
  endfunction

  function automatic int unsigned build_column();
    return (HeaderBytes + PayloadBytes - build_space) % BeatBytes;
  endfunction

  function automatic int unsigned build_row();
    return (HeaderBytes + PayloadBytes - build_space) / BeatBytes;
  endfunction

  // Short units until the next unit starts at a column. A filler that
  // reaches a page end moves the column by 16, so a second one follows.
  function automatic void pad_to_column(gcr_segment segment, int unsigned column);
    for (int n = 0; n < 3 && build_column() != column; n++) begin
      int unsigned length = (column + BeatBytes - build_column()) % BeatBytes;
      if (length < 4)
        length += BeatBytes;
      put(segment, length);
    end
  endfunction

  function automatic void skip_to_window(int unsigned window);
    if (build_slot < WindowSlots*window)
      build_slot = WindowSlots*window;
  endfunction

  // Each slot live by chance, with a length up to longest
  function automatic gcr_segment dense_segment(int unsigned live_percent, int unsigned longest);
    gcr_segment segment = new_segment(0);
    for (int unsigned slot = 0; slot < SegmentSlots; slot++)
      if (chance(live_percent)) begin
        build_slot = slot;
        put(segment, pick(4, longest));
      end
    return segment;
  endfunction

  // ---------------------------------------------------------------------------
  // Segment control
  // ---------------------------------------------------------------------------

  int unsigned segment_window[$];
  int unsigned segment_first_beat[$];

  function automatic void queue_unit(gcr_segment segment, int unsigned slot, int unsigned window,
                                     int unsigned page, int unsigned position);
    gcr_unit     unit = segment.units[slot];
    paced_unit   paced;
    int unsigned size = segment.unit_size();
    int unsigned planned = (unit.length > size) ? size : unit.length;
    int unsigned lead_gap = 0;
    int unsigned beat_gap = 0;
    if ($cast(paced, unit)) begin
      lead_gap = paced.lead_gap;
      beat_gap = paced.beat_gap;
    end
    foreach (unit.beats[j]) begin
      beat_info_t  info;
      int unsigned offset = BeatBytes*j;
      info.window = window;
      info.gap = (j == 0) ? lead_gap : beat_gap;
      info.page = page;
      info.position = position + offset;
      while (info.position >= PageBytes) begin
        info.position -= PayloadBytes;
        info.page++;
      end
      info.bytes = (offset >= planned) ? 0 :
                   (planned - offset > BeatBytes) ? BeatBytes : planned - offset;
      info.opens = (j == 0);
      info.closes = (j == unit.beats.size() - 1);
      src_beats.push_back(unit.beats[j]);
      src_info.push_back(info);
    end
  endfunction

  // The model's segment run, a unit at a time, so that each unit's page and
  // position are known
  function automatic void plan_segment(gcr_segment segment, int unsigned first_window);
    for (int unsigned w = 0; w <= SegmentWindows; w++) begin
      for (int unsigned n = 0; n < segment.flushes[w]; n++)
        model.flush();
      if (w == SegmentWindows) begin
        model.segments_done++;
        break;
      end
      if (w == 0)
        model.begin_segment(segment);
      for (int unsigned k = 0; k < WindowSlots; k++) begin
        int unsigned slot = WindowSlots*w + k;
        if (segment.lengths[slot] != 0) begin
          int unsigned page = model.pages_closed;
          int unsigned position = HeaderBytes + PayloadBytes - model.space;
          model.place_unit(segment, segment.units[slot]);
          queue_unit(segment, slot, first_window + w, page, position);
        end
      end
    end
  endfunction

  function automatic void queue_segments(gcr_segment segments[$]);
    foreach (segments[k]) begin
      segment_window.push_back(len_windows.size());
      segment_first_beat.push_back(src_beats.size());
      plan_segment(segments[k], segment_window[$]);
      for (int unsigned w = 0; w < SegmentWindows; w++) begin
        len_windows.push_back(segments[k].window(w));
        len_gaps.push_back(0);
      end
    end
  endfunction

  task automatic wait_cycles(int unsigned count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_status(int bit_index, bit value, int unsigned limit = 200000);
    logic [31:0] status;
    int unsigned start = cycle;
    do begin
      status_read(status);
      if (cycle - start > limit) begin
        fail($sformatf("STATUS bit %0d stayed %0d (STATUS %h)", bit_index, !value, status));
        return;
      end
    end while (status[bit_index] !== value);
  endtask

  task automatic wait_planned(int unsigned limit = 200000);
    logic [31:0] status;
    int unsigned start = cycle;
    do begin
      status_read(status);
      if (cycle - start > limit) begin
        fail($sformatf("planning not finished (STATUS %h)", status));
        return;
      end
    end while (status[StatusActive] || status[StatusStartPending]);
  endtask

  task automatic issue_command(logic [31:0] command);
    reg_write(RegControl, command);
  endtask

  task automatic program_segment(gcr_segment segment);
    reg_write(RegUnitSize, {31'd0, segment.large_units});
    reg_write(RegPageBase, {12'd0, segment.page_base});
    reg_write(RegSegmentId, segment.segment_id);
  endtask

  task automatic start_segment(gcr_segment segment);
    wait_status(StatusStartPending, 0);
    program_segment(segment);
    issue_command(CommandStart);
  endtask

  function automatic int unsigned last_live_window(gcr_segment segment, int unsigned window);
    for (int w = int'(window) - 1; w >= 0; w--)
      for (int k = 0; k < WindowSlots; k++)
        if (segment.lengths[WindowSlots*w + k] != 0)
          return w;
    return 0;
  endfunction

  function automatic int unsigned beats_before(gcr_segment segment, int unsigned segment_index,
                                               int unsigned window);
    int unsigned count = segment_first_beat[segment_index];
    for (int unsigned slot = 0; slot < WindowSlots*window; slot++)
      if (segment.lengths[slot] != 0)
        count += segment.units[slot].beats.size();
    return count;
  endfunction

  // A FLUSH inside a segment is written with the loader stopped at its
  // window, once the source has sent every unit before it and the planner
  // has had time for the dead windows, so that it lands on that boundary.
  task automatic flush_inside(gcr_segment segment, int unsigned segment_index,
                              int unsigned window);
    int unsigned first = segment_window[segment_index] + window;
    int unsigned beats = beats_before(segment, segment_index, window);
    while (len_next < first || src_next < beats)
      @(posedge clk);
    wait_cycles(window - last_live_window(segment, window) + 64);
    for (int unsigned n = 0; n < segment.flushes[window]; n++)
      issue_command(CommandFlush);
    wait_cycles(24);
  endtask

  // Segments already queued, from index first on, started back to back
  task automatic drive_segments(gcr_segment segments[$], int unsigned first);
    int unsigned stops[$];
    foreach (segments[k])
      for (int unsigned w = 1; w < SegmentWindows; w++)
        if (segments[k].flushes[w] > 0)
          stops.push_back(segment_window[first + k] + w);
    len_limit = (stops.size() > 0) ? stops[0] : '1;

    foreach (segments[k]) begin
      if (segments[k].flushes[0] > 0) begin
        wait_planned();
        for (int unsigned n = 0; n < segments[k].flushes[0]; n++)
          issue_command(CommandFlush);
        wait_cycles(24);
      end
      start_segment(segments[k]);
      for (int unsigned w = 1; w < SegmentWindows; w++)
        if (segments[k].flushes[w] > 0) begin
          flush_inside(segments[k], first + k, w);
          void'(stops.pop_front());
          len_limit = (stops.size() > 0) ? stops[0] : '1;
        end
      if (segments[k].flushes[SegmentWindows] > 0) begin
        wait_planned();
        for (int unsigned n = 0; n < segments[k].flushes[SegmentWindows]; n++)
          issue_command(CommandFlush);
        wait_cycles(24);
      end
    end
  endtask

  task automatic run_segments(gcr_segment segments[$]);
    int unsigned first = segment_window.size();
    queue_segments(segments);
    drive_segments(segments, first);
  endtask

  task automatic wait_drained(int unsigned limit = 400000);
    int unsigned start = cycle;
    while (model.pages.size() > 0 || model.updates.size() > 0 || src_next < src_beats.size() ||
           len_next < len_windows.size()) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("not drained: %0d pages and %0d updates expected, beats %0d of %0d, windows %0d of %0d",
                       model.pages.size(), model.updates.size(), src_next, src_beats.size(),
                       len_next, len_windows.size()));
        return;
      end
    end
    wait_cycles(40);
  endtask

  // Counters and STATUS at rest
  task automatic check_counters();
    logic [31:0] status;
    reg_expect(RegSegmentsDone, model.segments_done, '1, "SEGMENTS_DONE");
    reg_expect(RegPagesClosed, model.pages_closed, '1, "PAGES_CLOSED");
    reg_expect(RegUnitsMoved, model.units_moved, '1, "UNITS_MOVED");
    reg_expect(RegCrcErrors, model.crc_errors, '1, "CRC_ERRORS");
    reg_expect(RegLengthErrors, model.length_errors, '1, "LENGTH_ERRORS");
    reg_expect(RegOpenPage, {12'd0, model.page}, '1, "OPEN_PAGE");
    reg_expect(RegLastError, model.last_error, '1, "LAST_ERROR");
    status_read(status);
    if (status[StatusIdle] !== 1 || status[StatusActive] !== 0 || status[StatusStartPending] !== 0)
      fail($sformatf("STATUS %h when quiet, expected ACTIVE 0, START_PENDING 0, IDLE 1", status));
  endtask

  task automatic set_stalls(int unsigned source, int unsigned load, int unsigned destination,
                            int unsigned mapping);
    src_idle = source;
    len_idle = load;
    dst_stall = destination;
    map_stall = mapping;
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // Pin changes follow a clock edge.
  task automatic reset_both(int unsigned core_cycles, int unsigned reg_cycles);
    @(posedge reg_clk);
    rst_n <= 0;
    reg_rst_n <= 0;
    fork
      begin
        repeat (core_cycles) @(posedge clk);
        rst_n <= 1;
      end
      begin
        repeat (reg_cycles) @(posedge reg_clk);
        reg_rst_n <= 1;
      end
    join
  endtask

  task automatic clear_core_traffic();
    model.reset();
    src_beats.delete();
    src_info.delete();
    src_next = 0;
    src_limit = '1;
    len_windows.delete();
    len_gaps.delete();
    len_next = 0;
    len_limit = '1;
    segment_window.delete();
    segment_first_beat.delete();
    page_first_cycle.delete();
    page_last_cycle.delete();
    page_was_flushed.delete();
    build_space = PayloadBytes;
  endtask

  // The bench forgets the old traffic at the third edge, once the ports are
  // closed and no transfer can complete.
  task automatic pulse_core_reset(int unsigned length);
    rst_n <= 0;
    repeat (3) @(posedge clk);
    clear_core_traffic();
    repeat (length - 3) @(posedge clk);
    rst_n <= 1;
  endtask

  task automatic pulse_reg_reset(int unsigned length);
    reg_rst_n <= 0;
    repeat (length) @(posedge reg_clk);
    reg_rst_n <= 1;
  endtask

  // ---------------------------------------------------------------------------
  // Run end
  // ---------------------------------------------------------------------------

  function automatic void finish_run();
    $display("RESULT longest drain wait %0d cycles", drain_wait_most);
    $display("RESULT test %s: %0d pages, %0d updates, %0d cycles, %0d errors", test_name,
             pages_total, updates_seen, cycle, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, first: %s", errors, first_failure);
    $finish;
  endfunction

  // ---------------------------------------------------------------------------
  // Run a: a beat at each column
  // ---------------------------------------------------------------------------

  // Each column starts three units: full beats and a partial one, a single
  // partial beat, and full beats alone. Random fillers spread them over the
  // rows.
  task automatic test_beat_columns();
    gcr_segment  segments[$];
    int unsigned order[$];
    set_stalls(20, 10, 10, 10);

    for (int pass = 0; pass < 3; pass++) begin
      gcr_segment segment = new_segment(0);
      shuffled(BeatBytes, order);
      foreach (order[i]) begin
        pad_to_column(segment, order[i]);
        put(segment, BeatBytes*pick(1, 3) + pick(1, BeatBytes - 1));
        pad_to_column(segment, order[i]);
        put(segment, pick(4, BeatBytes - 1));
        pad_to_column(segment, order[i]);
        put(segment, BeatBytes*pick(1, 2));
        if (chance(30))
          put(segment, pick(4, 3000));
      end
      segments.push_back(segment);
    end
    segments[$].flushes[SegmentWindows] = 1;
    run_segments(segments);
    wait_drained();
    check_counters();

    $display("RESULT full beats by first column:%s", show_columns(start_full, 0, BeatBytes - 1));
    $display("RESULT partial beats by first column:%s",
             show_columns(start_partial, 0, BeatBytes - 1));
    for (int c = 0; c < BeatBytes; c++) begin
      require(start_full[c] > 0, $sformatf("full beat at column %0d", c));
      require(start_partial[c] > 0, $sformatf("partial beat at column %0d", c));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run b: row boundary inside a pair
  // ---------------------------------------------------------------------------

  localparam int unsigned PairGaps[8] = '{0, 0, 1, 2, 3, 4, 6, 9};

  // Units start at columns 8, 24, 40 and 56, so that each beat leaves the
  // row r + 1 half of a pair to a later write. Zero fill after an early
  // tlast and the dropped beats of a late one also follow such beats. Each
  // flushed page ends inside the pair, where no later beat completes it.
  task automatic test_pair_boundary();
    gcr_segment  segments[$];
    gcr_segment  segment;
    int unsigned window;
    set_stalls(0, 0, 0, 0);

    // gaps after boundary beats
    segment = new_segment(0);
    for (int pass = 0; pass < 2; pass++)
      for (int unsigned column = 8; column < BeatBytes; column += PairBytes)
        foreach (PairGaps[g]) begin
          pad_to_column(segment, column);
          build_lead_gap = PairGaps[g];
          build_beat_gap = PairGaps[g];
          put(segment, BeatBytes*pick(2, 4) + pick(0, BeatBytes - 1));
          build_beat_gap = 0;
          put(segment, pick(4, 200));
          build_lead_gap = 0;
        end

    // early and late tlast
    for (int unsigned column = 8; column < BeatBytes; column += PairBytes) begin
      pad_to_column(segment, column);
      put(segment, BeatBytes*pick(3, 5) + pick(0, BeatBytes - 1), UnitEarlyLast, pick(1, 2));
      put(segment, pick(4, 200));
      pad_to_column(segment, column);
      put(segment, BeatBytes*pick(1, 3) + pick(BeatBytes - 7, BeatBytes), UnitLateLast, pick(1, 3));
      put(segment, pick(4, 200));
    end
    segments.push_back(segment);

    // flushed pages ending in the pair
    segment = new_segment(0);
    segment.flushes[0] = 1;
    build_space = PayloadBytes;
    for (int pass = 0; pass < 2; pass++)
      for (int unsigned column = 8; column < BeatBytes; column += PairBytes)
        for (int row_zero = 0; row_zero < 2; row_zero++) begin
          if (row_zero && column < PairBytes)
            continue;
          if (row_zero)
            put(segment, column - HeaderBytes);
          else
            put(segment, BeatBytes*pick(1, 60) + column - HeaderBytes);
          // last beat ends 1 to 7 bytes into the pair of the next row
          put(segment, BeatBytes*pick(0, 2) + BeatBytes - 8 + pick(1, 7));
          window = (build_slot + WindowSlots - 1) / WindowSlots;
          segment.flushes[window] = 1;
          skip_to_window(window);
          build_space = PayloadBytes;
        end
    segments.push_back(segment);

    run_segments(segments);
    wait_drained();
    check_counters();

    $display("RESULT boundary beats at columns 8, 24, 40, 56 followed at the next edge:%0d %0d %0d %0d, after 3 or more idle cycles:%0d %0d %0d %0d, in row 0 at 24, 40, 56:%0d %0d %0d",
             pair_next_edge[8], pair_next_edge[24], pair_next_edge[40], pair_next_edge[56],
             pair_after_gap[8], pair_after_gap[24], pair_after_gap[40], pair_after_gap[56],
             pair_in_row_zero[24], pair_in_row_zero[40], pair_in_row_zero[56]);
    for (int unsigned column = 8; column < BeatBytes; column += PairBytes) begin
      require(pair_next_edge[column] > 0, $sformatf("boundary beat at column %0d, next at the next edge",
                                                    column));
      require(pair_after_gap[column] > 0, $sformatf("boundary beat at column %0d, next after a gap",
                                                    column));
      if (column > PairBytes)
        require(pair_in_row_zero[column] > 0, $sformatf("boundary beat in row 0 at column %0d", column));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run c: a beat across a page end
  // ---------------------------------------------------------------------------

  // A full beat that starts r bytes before a page end puts 64 - r bytes into
  // the next page, 48 into the row 0 flops and, for r below 16, the rest
  // into pair 0 of row 1. With the source at full rate and dst_tready
  // toggling, the fill reaches each page end while the page before, in the
  // same buffer as the next page, is still on the port.
  task automatic test_page_end_rows();
    gcr_segment  segments[$];
    gcr_segment  segment;
    int unsigned order[$];
    int unsigned left;
    set_stalls(0, 0, 0, 10);
    dst_toggle = 1;

    // every r, then r below 16 again
    segment = new_segment(0);
    shuffled(BeatBytes - 1, order);
    for (int n = 1; n < PairBytes; n++)
      order.push_back(n - 1);
    foreach (order[i]) begin
      left = order[i] + 1;
      if (chance(50))
        left += BeatBytes*pick(1, 2);
      fill_to(segment, left);
      put(segment, left + (BeatBytes - (left % BeatBytes)) + BeatBytes*pick(0, 2) +
                   pick(0, BeatBytes - 1));
    end
    segments.push_back(segment);
    segments[$].flushes[SegmentWindows] = 1;
    run_segments(segments);
    wait_drained();
    dst_toggle = 0;
    check_counters();

    $display("RESULT page-end beats by column 1 to 63:%s", show_columns(cross_any, 1, BeatBytes - 1));
    $display("RESULT page-end beats into row 1, columns 49 to 63:%s",
             show_columns(cross_row_one, RowOneAt + 1, BeatBytes - 1));
    $display("RESULT those taken while the page before was still on the port:%s",
             show_columns(cross_draining, RowOneAt + 1, BeatBytes - 1));
    $display("RESULT those taken with dst_tready low in the 16 cycles before:%s",
             show_columns(cross_held, RowOneAt + 1, BeatBytes - 1));
    for (int c = 1; c < BeatBytes; c++)
      require(cross_any[c] > 0, $sformatf("page-end beat at column %0d", c));
    for (int c = RowOneAt + 1; c < BeatBytes; c++) begin
      require(cross_row_one[c] > 0, $sformatf("page-end beat at column %0d into row 1", c));
      require(cross_draining[c] > 0,
              $sformatf("page-end beat at column %0d while the other page drains", c));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run d: a unit split inside a pair
  // ---------------------------------------------------------------------------

  // At each column c inside a pair, a page end splits a beat r = 64 - c
  // bytes in. One unit goes on, with its later beats at column 16 - r mod
  // 64 of the next page, and one ends in the split beat. 16 KiB units that
  // start fewer than 16 bytes before a page end cross two ends.
  task automatic test_page_split_pairs();
    gcr_segment  segments[$];
    gcr_segment  segment;
    int unsigned order[$];
    int unsigned left;
    set_stalls(0, 0, 0, 10);
    dst_toggle = 1;

    // both kinds at each column
    segment = new_segment(0);
    shuffled(BeatBytes, order);
    foreach (order[i])
      if (order[i] % PairBytes != 0)
        for (int ends = 0; ends < 2; ends++) begin
          left = order[i] + BeatBytes*pick(0, 2);
          fill_to(segment, left);
          if (ends)
            put(segment, left + pick(1, BeatBytes - order[i]));
          else
            put(segment, left + (BeatBytes - order[i]) + BeatBytes*pick(1, 2) +
                         pick(0, BeatBytes - 1));
        end
    segments.push_back(segment);

    // two page ends
    segment = new_segment(1);
    foreach (order[i])
      if (order[i] > 0 && order[i] < PairBytes && order[i] % 2 == 1 || order[i] == 8) begin
        fill_to(segment, order[i]);
        put(segment, segment.unit_size());
      end
    segments.push_back(segment);
    segments[$].flushes[SegmentWindows] = 1;

    run_segments(segments);
    wait_drained();
    dst_toggle = 0;
    check_counters();

    $display("RESULT split beats going on, by column 1 to 63:%s",
             show_columns(split_going_on, 1, BeatBytes - 1));
    $display("RESULT split beats ending the unit, by column 1 to 63:%s",
             show_columns(split_ending, 1, BeatBytes - 1));
    $display("RESULT split beats with dst_tready low in the 16 cycles before, by column 1 to 63:%s",
             show_columns(cross_held, 1, BeatBytes - 1));
    for (int c = 1; c < BeatBytes; c++)
      if (c % PairBytes != 0) begin
        require(split_going_on[c] > 0, $sformatf("split at column %0d going on", c));
        require(split_ending[c] > 0, $sformatf("split at column %0d ending the unit", c));
      end
  endtask

  // ---------------------------------------------------------------------------
  // Run e: 64 bytes a cycle
  // ---------------------------------------------------------------------------

  // Five segments of one live 64-byte unit per window run back to back with
  // every port ready. The first unit is 72 bytes long, so that every later
  // beat starts at column 8, 24, 40 or 56 and leaves a pair word to the next
  // beat. The figure's window runs from the cycle in which beat 0 of the
  // second page is taken to the one in which beat 255 of the last full page
  // is taken, both included, and each of its cycles must take a beat.
  task automatic test_full_rate();
    gcr_segment  segments[$];
    int          last = -1;
    int unsigned window_cycles;
    int unsigned window_beats;
    set_stalls(0, 0, 0, 0);

    for (int k = 0; k < 5; k++) begin
      gcr_segment segment = new_segment(k % 2);
      for (int unsigned w = 0; w < SegmentWindows; w++) begin
        build_slot = WindowSlots*w + pick(0, WindowSlots - 1);
        put(segment, (k == 0 && w == 0) ? BeatBytes + 8 : BeatBytes);
      end
      segments.push_back(segment);
    end
    segments[$].flushes[SegmentWindows] = 1;
    run_segments(segments);
    wait_drained();
    check_counters();

    // rate window
    foreach (page_was_flushed[i])
      if (!page_was_flushed[i])
        last = i;
    if (last < 4) begin
      fail($sformatf("only %0d full pages for the rate", last + 1));
      return;
    end
    window_cycles = page_last_cycle[last] - page_first_cycle[1] + 1;
    window_beats = last*PageBeats;
    $display("RESULT pages 1 to %0d: beat 0 of page 1 at cycle %0d, beat 255 of page %0d at cycle %0d",
             last, page_first_cycle[1], last, page_last_cycle[last]);
    $display("RESULT destination %0d beats in %0d cycles, %0.3f bytes a cycle, %0d cycles without a beat",
             window_beats, window_cycles, real'(BeatBytes*window_beats) / real'(window_cycles),
             window_cycles - window_beats);
    $display("RESULT boundary beats followed by a beat at the next edge, columns 8, 24, 40, 56: %0d %0d %0d %0d",
             pair_next_beat[8], pair_next_beat[24], pair_next_beat[40], pair_next_beat[56]);
    if (window_cycles != window_beats)
      fail($sformatf("%0d beats in %0d cycles with dst_tready high, below 64 bytes a cycle",
                     window_beats, window_cycles));
    for (int unsigned column = 8; column < BeatBytes; column += PairBytes)
      require(pair_next_beat[column] > 0, $sformatf("boundary beat at column %0d at full rate", column));
  endtask

  // ---------------------------------------------------------------------------
  // Run g: length loads beside planner reads
  // ---------------------------------------------------------------------------

  // Window w lies in macro w[0]. Idle cycles between loads, with the planner
  // just behind the loader, move the two between even and odd distances, so
  // loads meet planner reads of the same macro. The second part sweeps the
  // gap before each segment's last window, whose 8 slots are all live.
  task automatic test_length_race();
    gcr_segment  segments[$];
    gcr_segment  segment;
    int unsigned first;
    int unsigned base;

    // START ahead of the lengths, loads with gaps
    set_stalls(5, 0, 5, 10);
    for (int k = 0; k < 3; k++)
      segments.push_back(dense_segment(20, 200));
    segments[$].flushes[SegmentWindows] = 1;
    first = len_windows.size();
    queue_segments(segments);
    for (int unsigned i = first; i < len_gaps.size(); i++)
      len_gaps[i] = chance(50) ? 0 : pick(1, 4);
    len_limit = first;
    start_segment(segments[0]);
    wait_cycles(200);
    len_limit = '1;
    start_segment(segments[1]);
    start_segment(segments[2]);
    wait_planned();
    issue_command(CommandFlush);
    wait_drained();
    check_counters();
    build_space = PayloadBytes;

    // last windows
    set_stalls(0, 0, 0, 0);
    segments.delete();
    for (int k = 0; k < 8; k++) begin
      segment = new_segment(0);
      put(segment, pick(4, 300));
      for (int unsigned w = SegmentWindows - 16; w < SegmentWindows - 1; w++)
        if (chance(60)) begin
          build_slot = WindowSlots*w + pick(0, WindowSlots - 1);
          put(segment, pick(4, BeatBytes));
        end
      build_slot = WindowSlots*(SegmentWindows - 1);
      for (int unsigned n = 0; n < WindowSlots; n++)
        put(segment, 4 + 16*n + pick(0, 15));
      segments.push_back(segment);
    end
    segments[$].flushes[SegmentWindows] = 1;
    first = segment_window.size();
    queue_segments(segments);
    foreach (segments[k]) begin
      base = segment_window[first + k];
      for (int unsigned w = SegmentWindows - 16; w < SegmentWindows; w++)
        len_gaps[base + w] = pick(0, 2);
      len_gaps[base + SegmentWindows - 1] = k % 6;
      len_gaps[base + SegmentWindows - 2] = (k / 2) % 3;
    end
    drive_segments(segments, first);
    wait_drained();
    check_counters();

    // ring full before START
    segments.delete();
    for (int k = 0; k < 3; k++)
      segments.push_back(dense_segment(8, 400));
    segments[$].flushes[SegmentWindows] = 1;
    first = len_windows.size();
    base = src_beats.size();
    queue_segments(segments);
    wait_cycles(900);
    if (len_next != first + SegmentWindows + 2)
      fail($sformatf("%0d windows loaded with none planned, expected 514", len_next - first));
    if (src_next != base)
      fail("source beat taken with no segment started");
    start_segment(segments[0]);
    start_segment(segments[1]);
    start_segment(segments[2]);
    wait_planned();
    issue_command(CommandFlush);
    wait_drained();
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Run h: resets in mid-traffic
  // ---------------------------------------------------------------------------

  // Units of whole beats from column 8, 24, 40 or 56, so that every beat
  // leaves a pair word for the next edge
  function automatic gcr_segment pair_stream(int unsigned column, int unsigned units,
                                             bit large_units = 0);
    gcr_segment segment = new_segment(large_units);
    pad_to_column(segment, column);
    for (int unsigned n = 0; n < units; n++)
      put(segment, BeatBytes*pick(2, 8));
    return segment;
  endfunction

  // The core reset falls 0 to 9 cycles after a boundary beat in mid-page is
  // taken, so that in some step it lands between the two writes of the
  // pair. The first page after it is flushed with its payload ending inside
  // the same pair of the next row, where the deferred word lay.
  task automatic test_core_reset();
    gcr_segment  segments[$];
    gcr_segment  segment;
    logic [31:0] status;
    int unsigned row;
    int unsigned pair;
    int unsigned need;

    for (int unsigned offset = 0; offset < 10; offset++) begin
      set_stalls(0, 0, (offset % 3 == 2) ? 20 : 0, 0);

      // The aimed page must be in buffer A, as page 0 after the reset is.
      segments.delete();
      if (model.pages_closed % 2 == 1) begin
        segment = new_segment(0);
        put(segment, pick(4, 500));
        segment.flushes[SegmentWindows] = 1;
        segments.push_back(segment);
        run_segments(segments);
        segments.delete();
      end
      build_space = PayloadBytes;
      target_page = model.pages_closed;
      segments.push_back(pair_stream(8 + PairBytes*(offset % 4), 60));
      queue_segments(segments);
      target_seen = 0;
      target_row_from = 96;
      target_armed = 1;
      start_segment(segments[0]);
      while (!target_seen)
        @(posedge clk);

      // reset
      row = target_info.position / BeatBytes + 1;
      pair = column_of(target_info) / PairBytes;
      repeat (offset) @(posedge clk);
      pulse_core_reset(8 + offset % 4);
      while (core_held)
        @(posedge clk);
      wait_cycles(20);
      reg_expect(RegStatus, 32'h104, 32'h307, "after core reset");
      clear_reset_seen();
      check_counters();


      // flushed page, then a stream
      segments.delete();
      segment = new_segment(0);
      need = BeatBytes*row + PairBytes*pair + pick(1, 7) - HeaderBytes;
      while (need > 0) begin
        int unsigned chunk = (need > 3000) ? pick(1000, 2000) : need;
        put(segment, chunk);
        need -= chunk;
      end
      segment.flushes[SegmentWindows] = 1;
      segments.push_back(segment);
      build_space = PayloadBytes;
      segments.push_back(pair_stream(8 + PairBytes*pick(0, 3), 80));
      segments[$].flushes[SegmentWindows] = 1;
      run_segments(segments);
      wait_drained();
      check_counters();
      build_space = PayloadBytes;
      $display("RESULT core reset %0d cycles after a boundary beat at row %0d column %0d, page flushed at row %0d pair %0d",
               offset, row - 1, column_of(target_info), row, pair);
    end
  endtask

  // The register reset alone falls after a boundary beat in mid-page, with
  // one segment active and one pending, and in the last step beside a
  // STATUS read.
  task automatic test_reg_reset();
    gcr_segment  segments[$];
    logic [31:0] status;
    logic [31:0] value;
    int          response;

    for (int step = 0; step < 3; step++) begin
      set_stalls(5, 5, 0, 5);
      dst_toggle = (step == 1);
      build_space = PayloadBytes;
      segments.delete();
      segments.push_back(pair_stream(8 + PairBytes*step, 150));
      segments.push_back(pair_stream(8 + PairBytes*(step + 1), 40, 1));
      segments.push_back(pair_stream(56, 60));
      segments[$].flushes[SegmentWindows] = 1;
      queue_segments(segments);
      target_seen = 0;
      target_page = '1;
      target_row_from = 60 + 40*step;
      start_segment(segments[0]);
      start_segment(segments[1]);
      target_armed = 1;
      while (!target_seen)
        @(posedge clk);

      // reset
      status_read(status);
      fork
        pulse_reg_reset(4 + step);
        if (step == 2) begin
          read_access(RegStatus, value, response);
          $display("RESULT STATUS read beside the register reset: response %0d", response);
        end
      join
      while (reg_held)
        @(posedge reg_clk);

      // registers, then the rest of the traffic
      reg_expect(RegUnitSize, 0, '1, "UNIT_SIZE after register reset");
      reg_expect(RegPageBase, 0, '1, "PAGE_BASE after register reset");
      reg_expect(RegSegmentId, 0, '1, "SEGMENT_ID after register reset");
      reg_expect(RegStatus, 32'h0, 32'h300, "after register reset");
      $display("RESULT register reset at row %0d column %0d of page %0d, STATUS %h before it",
               target_info.position / BeatBytes, column_of(target_info), target_info.page, status);
      start_segment(segments[2]);
      wait_planned();
      issue_command(CommandFlush);
      wait_drained();
      dst_toggle = 0;
      check_counters();
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run selection
  // ---------------------------------------------------------------------------

  initial begin
    int unsigned seed;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "beat_columns";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    clear_counts();

    // power-up reset
    reset_both(10, 5);
    while (core_held || reg_held)
      @(posedge clk);
    reg_expect(RegId, BlockId, '1, "ID");
    clear_reset_seen();

    case (test_name)
      "beat_columns":     test_beat_columns();
      "pair_boundary":    test_pair_boundary();
      "page_end_rows":    test_page_end_rows();
      "page_split_pairs": test_page_split_pairs();
      "full_rate":        test_full_rate();
      "length_race":      test_length_race();
      "core_reset":       test_core_reset();
      "reg_reset":        test_reg_reset();
      default:            fail($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

endmodule
