// =============================================================================
// gcr_packer_tb.sv: self-checking testbench of the relocation packer
// =============================================================================

module gcr_packer_tb;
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
  // does not stretch the period.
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

  // Each reset is followed through two flops, as in the block. A domain is
  // held from edge 3 after its pin falls to edge k + 1 after it rises, and
  // outputs are judged only after a first reset, because the design may
  // start in any state.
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

  localparam logic [31:0] IdValue         = 32'h4743_5201;
  localparam logic [31:0] CommandStart    = 32'h1;
  localparam logic [31:0] CommandFlush    = 32'h2;

  localparam int StatusActive        = 0;
  localparam int StatusStartPending  = 1;
  localparam int StatusIdle          = 2;
  localparam int StatusCoreResetSeen = 8;
  localparam int StatusCoreInReset   = 9;

  localparam int RespOkay   = 0;
  localparam int RespSlverr = 2;
  localparam int RespLost   = -1;

  // ---------------------------------------------------------------------------
  // Failure reporting
  // ---------------------------------------------------------------------------

  int unsigned cycle = 0;
  int          errors = 0;
  string       test_name;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  function automatic string show_update(logic [63:0] value);
    return $sformatf("slot %0d offset %0d page %05h length %0d parity %0d crc %0d length_error %0d",
                     value[11:0], value[25:12], value[45:26], value[60:46], value[61], value[62],
                     value[63]);
  endfunction

  function automatic string show_header(logic [511:0] beat);
    string text = "";
    for (int k = 0; k < 16; k++)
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

  // ---------------------------------------------------------------------------
  // Reference model and expectations
  // ---------------------------------------------------------------------------

  gcr_model    model = new();
  crc32_engine crc = new();

  // ---------------------------------------------------------------------------
  // Source driver
  // ---------------------------------------------------------------------------

  beat_t       src_beats[$];
  int unsigned src_window[$];
  bit          src_unit_end[$];
  bit          src_end_timed[$];
  int unsigned src_next = 0;
  int unsigned src_following = 0;
  int unsigned src_limit = '1;
  int unsigned src_idle = 0;
  bit          src_real = 0;

  always @(posedge clk) begin
    if (core_offer) begin
      src_real <= 0;
      src_tvalid <= 1;
      src_tdata <= random_wide();
      src_tkeep <= {$urandom, $urandom};
      src_tlast <= 1'($urandom);
    end else begin
      src_following = src_next;
      if (src_tvalid && src_real && src_tready) begin
        if (src_window[src_next] >= len_next)
          fail($sformatf("source beat %0d taken before its window %0d was loaded", src_next,
                         src_window[src_next]));
        src_following++;
      end
      src_next <= src_following;
      if (!(src_tvalid && src_real && !src_tready)) begin
        if (src_following < src_beats.size() && src_following < src_limit && !chance(src_idle)) begin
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
  // Length loader
  // ---------------------------------------------------------------------------

  logic [127:0] len_windows[$];
  int unsigned  len_next = 0;
  int unsigned  len_following = 0;
  int unsigned  len_limit = '1;
  int unsigned  len_idle = 0;
  bit           len_real = 0;

  always @(posedge clk) begin
    if (core_offer) begin
      len_real <= 0;
      len_valid <= 1;
      len_data <= random_wide()[127:0];
    end else begin
      len_following = len_next;
      if (len_valid && len_real && len_ready)
        len_following++;
      len_next <= len_following;
      if (!(len_valid && len_real && !len_ready)) begin
        if (len_following < len_windows.size() && len_following < len_limit && !chance(len_idle)) begin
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
  // Destination and mapping ready
  // ---------------------------------------------------------------------------

  int unsigned dst_stall = 0;
  bit          dst_hold = 0;
  int unsigned map_stall = 0;
  bit          map_hold = 0;

  always @(posedge clk) begin
    dst_tready <= core_offer || (!dst_hold && !chance(dst_stall));
    map_ready <= core_offer || (!map_hold && !chance(map_stall));
  end

  // ---------------------------------------------------------------------------
  // Destination monitor
  // ---------------------------------------------------------------------------

  int unsigned  dst_beat = 0;
  bit           dst_page_error = 0;
  bit           dst_ready_run = 0;
  bit           dst_waiting = 0;
  logic [576:0] dst_held;
  int unsigned  pages_seen = 0;
  int unsigned  page_first_cycle[$];
  int unsigned  page_last_cycle[$];
  bit           page_was_flushed[$];

  task automatic check_beat();
    gcr_page page;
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
      if (dst_beat == 0)
        fail($sformatf("page %05h header %s, expected %s", page.number, show_header(dst_tdata),
                       show_header(expected)));
      else
        fail($sformatf("page %05h beat %0d byte %0d (page byte %0d) is %02h, expected %02h",
                       page.number, dst_beat, first, BeatBytes*dst_beat + first,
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
    end else if (core_judged) begin
      if (dst_waiting && !(dst_tvalid && {dst_tdata, dst_tkeep, dst_tlast} === dst_held))
        fail("dst beat dropped or changed before it was taken");
      if (dst_beat > 0 && !dst_tready)
        dst_ready_run = 0;
      if (dst_tvalid && dst_tready)
        check_beat();
      else if (dst_beat > 0 && dst_ready_run && dst_tready && !dst_tvalid)
        fail($sformatf("gap at beat %0d of a page while dst_tready was held high", dst_beat));
      dst_waiting = dst_tvalid && !dst_tready;
      dst_held = {dst_tdata, dst_tkeep, dst_tlast};
    end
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
  // Queue bound
  // ---------------------------------------------------------------------------

  // A unit is issued only with a queue entry free for its update, so units
  // begun on the source never run more than the 256 entries and the prefetch
  // stage ahead of the updates sent.
  localparam int unsigned QueueBound = 257;

  int unsigned units_started = 0;
  int unsigned updates_sent = 0;
  int unsigned most_in_flight = 0;
  bit          unit_boundary = 1;
  int          end_cycles[$];

  // An update is presented 8 or 9 edges after its unit's last beat when no
  // update waits ahead of it, and map_valid stays high while updates wait.
  always @(posedge clk)
    if (core_held) begin
      units_started = 0;
      updates_sent = 0;
      unit_boundary = 1;
      end_cycles.delete();
    end else if (core_judged) begin
      if (end_cycles.size() == 0) begin
        if (map_valid)
          fail("map_valid high before the last beat of its unit");
      end else if (end_cycles[0] >= 0) begin
        if (map_valid && int'(cycle) < end_cycles[0] + 8)
          fail($sformatf("update %0d presented %0d edges after the last beat of its unit",
                         updates_sent, int'(cycle) - end_cycles[0]));
        if (!map_valid && int'(cycle) >= end_cycles[0] + 9)
          fail($sformatf("map_valid low while update %0d (slot %0d) waits, %0d edges after its unit ended",
                         updates_sent, (model.updates.size() > 0) ? model.updates[0][11:0] : 0,
                         int'(cycle) - end_cycles[0]));
      end

      if (map_valid && map_ready) begin
        updates_sent++;
        if (end_cycles.size() > 0)
          void'(end_cycles.pop_front());
      end
      if (src_tvalid && src_tready && src_real) begin
        if (unit_boundary)
          units_started++;
        unit_boundary = src_tlast;
        if (src_unit_end[src_next])
          end_cycles.push_back(src_end_timed[src_next] ? int'(cycle) : -1);
      end
      if (units_started - updates_sent > most_in_flight)
        most_in_flight = units_started - updates_sent;
      if (units_started > updates_sent + QueueBound)
        fail($sformatf("%0d units begun with %0d updates sent, more than the queue holds",
                       units_started, updates_sent));
    end

  // ---------------------------------------------------------------------------
  // Port trace with +trace
  // ---------------------------------------------------------------------------

  bit trace = $test$plusargs("trace");
  logic [1:0] map_trace = 0;

  always @(posedge clk)
    if (trace) begin
      if (src_tvalid && src_tready)
        $display("TRACE %0d src beat %0d%s keep %h last %b", cycle, src_next,
                 src_real ? "" : " (offered in reset)", src_tkeep, src_tlast);
      if (len_valid && len_ready)
        $display("TRACE %0d len window %0d", cycle, len_next);
      if (dst_tvalid && dst_tready && (dst_beat == 0 || dst_tlast))
        $display("TRACE %0d dst beat %0d last %b", cycle, dst_beat, dst_tlast);
      if (map_valid && map_ready)
        $display("TRACE %0d map %s", cycle, show_update(map_data));
      if (rst_n !== core_sync[0])
        $display("TRACE %0d rst_n %b", cycle, rst_n);
      if (map_valid !== map_trace[0] || map_ready !== map_trace[1])
        $display("TRACE %0d map_valid %b map_ready %b", cycle, map_valid, map_ready);
      map_trace = {map_ready, map_valid};
    end

  always @(posedge reg_clk)
    if (trace) begin
      if (axil_awvalid && axil_awready)
        $display("TRACE %0d aw %03h", cycle, axil_awaddr);
      if (axil_wvalid && axil_wready)
        $display("TRACE %0d w %h strobe %b", cycle, axil_wdata, axil_wstrb);
      if (axil_bvalid && axil_bready)
        $display("TRACE %0d b %0d", cycle, axil_bresp);
      if (axil_arvalid && axil_arready)
        $display("TRACE %0d ar %03h", cycle, axil_araddr);
      if (axil_rvalid && axil_rready)
        $display("TRACE %0d r %h resp %0d", cycle, axil_rdata, axil_rresp);
    end

  // ---------------------------------------------------------------------------
  // Reset windows at the inputs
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
  // Register port master
  // ---------------------------------------------------------------------------

  // One process drives every AXI4-Lite input, so that the offer in reset and
  // the accesses never write the same signal at one edge.

  typedef struct {
    logic [11:0] address;
    logic [31:0] value;
    logic [3:0]  strobe;
    int          aw_delay;
    int          w_delay;
    int          b_delay;
  } write_request_t;

  typedef struct {
    logic [11:0] address;
    int          ar_delay;
    int          r_delay;
  } read_request_t;

  write_request_t write_queue[$];
  read_request_t  read_queue[$];
  int             write_results[$];
  int             write_edges[$];
  logic [31:0]    read_values[$];
  int             read_results[$];
  int             read_edges[$];

  int unsigned    reg_edge = 0;
  bit             write_busy = 0;
  write_request_t write_now;
  bit             aw_taken = 0;
  bit             w_taken = 0;
  int             write_effect = -1;
  int             write_wait = 0;
  bit             read_busy = 0;
  read_request_t  read_now;
  bit             ar_taken = 0;
  int             read_taken = -1;
  int             read_wait = 0;
  bit             b_waiting = 0;
  logic [1:0]     b_held;
  bit             r_waiting = 0;
  logic [33:0]    r_held;

  always @(posedge reg_clk) begin
    reg_edge = reg_edge + 1;

    // response stability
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
      if (aw_taken && w_taken && write_effect < 0)
        write_effect = reg_edge;
      if (axil_bvalid && axil_bready) begin
        write_results.push_back(int'(axil_bresp));
        write_edges.push_back(write_effect);
        write_busy = 0;
      end
    end else if (axil_bvalid && axil_bready && !reg_offer && reg_judged)
      fail("write response with no write outstanding");
    if (read_busy) begin
      if (axil_arvalid && axil_arready) begin
        ar_taken = 1;
        read_taken = reg_edge;
      end
      if (axil_rvalid && axil_rready) begin
        read_values.push_back(axil_rdata);
        read_results.push_back(int'(axil_rresp));
        read_edges.push_back(read_taken);
        read_busy = 0;
      end
    end else if (axil_rvalid && axil_rready && !reg_offer && reg_judged)
      fail("read response with no read outstanding");

    if (reg_offer) begin
      // a register reset drops the access in progress
      if (write_busy) begin
        write_results.push_back(RespLost);
        write_edges.push_back(write_effect);
        write_busy = 0;
      end
      if (read_busy) begin
        read_values.push_back('x);
        read_results.push_back(RespLost);
        read_edges.push_back(read_taken);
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
        write_effect = -1;
        write_wait = 0;
      end
      if (!read_busy && read_queue.size() > 0) begin
        read_now = read_queue.pop_front();
        read_busy = 1;
        ar_taken = 0;
        read_taken = -1;
        read_wait = 0;
      end

      axil_awvalid <= write_busy && !aw_taken && write_wait >= write_now.aw_delay;
      axil_awaddr <= write_busy ? write_now.address : 12'($urandom);
      axil_wvalid <= write_busy && !w_taken && write_wait >= write_now.w_delay;
      axil_wdata <= write_busy ? write_now.value : $urandom;
      axil_wstrb <= write_busy ? write_now.strobe : 4'($urandom);
      axil_bready <= write_busy && aw_taken && w_taken &&
                     (reg_edge - write_effect) >= write_now.b_delay;
      if (write_busy)
        write_wait++;

      axil_arvalid <= read_busy && !ar_taken && read_wait >= read_now.ar_delay;
      axil_araddr <= read_busy ? read_now.address : 12'($urandom);
      axil_rready <= read_busy && ar_taken && (reg_edge - read_taken) >= read_now.r_delay;
      if (read_busy)
        read_wait++;
    end
  end

  // ---------------------------------------------------------------------------
  // Register access tasks
  // ---------------------------------------------------------------------------

  int unsigned writes_issued = 0;
  int unsigned reads_issued = 0;

  task automatic write_access(input logic [11:0] address, input logic [31:0] value,
                              output int response, output int edge_taken,
                              input int aw_delay = 0, input int w_delay = 0,
                              input int b_delay = 0, input logic [3:0] strobe = 4'hF);
    write_request_t request;
    int unsigned index = writes_issued;
    writes_issued++;
    request.address = address;
    request.value = value;
    request.strobe = strobe;
    request.aw_delay = aw_delay;
    request.w_delay = w_delay;
    request.b_delay = b_delay;
    write_queue.push_back(request);
    while (write_results.size() <= index)
      @(posedge reg_clk);
    response = write_results[index];
    edge_taken = write_edges[index];
  endtask

  task automatic read_access(input logic [11:0] address, output logic [31:0] value,
                             output int response, output int edge_taken,
                             input int ar_delay = 0, input int r_delay = 0);
    read_request_t request;
    int unsigned index = reads_issued;
    reads_issued++;
    request.address = address;
    request.ar_delay = ar_delay;
    request.r_delay = r_delay;
    read_queue.push_back(request);
    while (read_results.size() <= index)
      @(posedge reg_clk);
    value = read_values[index];
    response = read_results[index];
    edge_taken = read_edges[index];
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] value, int expected = RespOkay);
    int response, edge_taken;
    write_access(address, value, response, edge_taken, pick(0, 2), pick(0, 2), pick(0, 2));
    if (response != expected)
      fail($sformatf("write of %h to %03h: response %0d, expected %0d", value, address, response,
                     expected));
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] value);
    int response, edge_taken;
    read_access(address, value, response, edge_taken, pick(0, 2), pick(0, 2));
    if (response != RespOkay)
      fail($sformatf("read of %03h: response %0d", address, response));
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = '1,
                            string what = "");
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
  int unsigned cycle_limit = 3000000;

  always @(posedge clk) begin
    if ((src_tvalid && src_tready) || (dst_tvalid && dst_tready) || (len_valid && len_ready) ||
        (map_valid && map_ready) || dst_hold || map_hold)
      quiet_cycles <= 0;
    else
      quiet_cycles <= quiet_cycles + 1;
    if (quiet_cycles > quiet_limit || cycle > cycle_limit) begin
      fail($sformatf("watchdog: %0d quiet cycles; beats %0d of %0d sent, windows %0d of %0d, %0d pages and %0d updates still expected",
                     quiet_cycles, src_next, src_beats.size(), len_next, len_windows.size(),
                     model.pages.size(), model.updates.size()));
      finish_run();
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus building
  // ---------------------------------------------------------------------------

  typedef enum {
    UnitGood,
    UnitBadFcs,
    UnitBadBody,
    UnitEarlyLast,
    UnitLateLast,
    UnitWrongKeep,
    UnitSentFull
  } unit_kind_t;

  function automatic gcr_segment new_segment(bit large_units, logic [19:0] base, logic [31:0] id);
    gcr_segment segment = new();
    segment.large_units = large_units;
    segment.page_base = base;
    segment.segment_id = id;
    foreach (segment.lengths[i])
      segment.lengths[i] = '0;
    foreach (segment.flushes[w])
      segment.flushes[w] = 0;
    return segment;
  endfunction

  function automatic gcr_segment random_header_segment(bit large_units);
    return new_segment(large_units, 20'($urandom), $urandom);
  endfunction

  // Live unit by kind
  function automatic void add_unit(gcr_segment segment, int unsigned slot, int unsigned length,
                                   unit_kind_t kind = UnitGood, int unsigned amount = 1);
    gcr_unit unit = new();
    int unsigned size = segment.unit_size();
    int unsigned planned = (length > size) ? size : length;
    int unsigned sent = (kind == UnitSentFull) ? length : planned;
    logic [7:0] bytes[];
    int unsigned beats;

    build_bytes(crc, sent, bytes);
    if (kind == UnitBadFcs && sent >= 4)
      bytes[sent - 1 - (amount % 4)] ^= 8'(1 << (amount % 8));
    if (kind == UnitBadBody && sent > 4)
      bytes[amount % (sent - 4)] ^= 8'h80;
    build_beats(bytes, unit.beats);
    beats = unit.beats.size();

    case (kind)
      UnitEarlyLast: begin
        // early tlast
        while (unit.beats.size() > amount && unit.beats.size() > 1)
          void'(unit.beats.pop_back());
        unit.beats[unit.beats.size() - 1].last = 1;
      end
      UnitLateLast: begin
        // late tlast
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
      UnitWrongKeep: begin
        logic [63:0] keep = unit.beats[beats - 1].keep;
        case (amount % 3)
          0: keep = {keep[62:0], 1'b1};
          1: keep = keep >> 1;
          2: keep = keep ^ 64'h1;
        endcase
        if (keep == unit.beats[beats - 1].keep)
          keep = ~keep;
        unit.beats[beats - 1].keep = keep;
      end
      default: ;
    endcase

    unit.slot = slot;
    unit.length = length;
    segment.lengths[slot] = 16'(length);
    segment.units[slot] = unit;
  endfunction

  // Length classes
  function automatic int unsigned random_length(int unsigned size);
    case ($urandom % 6)
      0: return pick(4, 63);
      1: return 64 * pick(1, size / 64);
      2: return size;
      3: return pick(4, size);
      4: return pick(64, 256);
      default: return pick(size - 80, size);
    endcase
  endfunction

  // Random segment
  function automatic gcr_segment random_segment(bit large_units, int unsigned live,
                                                int unsigned bad_percent = 0);
    gcr_segment segment = random_header_segment(large_units);
    int unsigned placed = 0;
    while (placed < live) begin
      int unsigned slot = pick(0, SegmentSlots - 1);
      int unsigned run = chance(30) ? pick(2, 12) : 1;
      for (int unsigned n = 0; n < run && placed < live && slot + n < SegmentSlots; n++)
        if (segment.lengths[slot + n] == 0) begin
          unit_kind_t kind = UnitGood;
          if (chance(bad_percent))
            kind = chance(50) ? UnitBadFcs : UnitBadBody;
          add_unit(segment, slot + n, random_length(segment.unit_size()), kind, $urandom % 64);
          placed++;
        end
    end
    return segment;
  endfunction

  // ---------------------------------------------------------------------------
  // Segment control
  // ---------------------------------------------------------------------------

  // First window and beat of each queued segment
  int unsigned segment_window[$];
  int unsigned segment_first_beat[$];

  // The unit ends at its tlast or at its planned last beat, whichever comes
  // first. After an early tlast the zero fill runs on inside the block, so
  // the edge at which such a unit ends is not seen at the ports.
  function automatic void queue_unit(gcr_segment segment, int unsigned slot,
                                     int unsigned window);
    gcr_unit unit = segment.units[slot];
    int unsigned size = segment.unit_size();
    int unsigned planned = (unit.length > size) ? size : unit.length;
    int unsigned last = (planned + BeatBytes - 1) / BeatBytes - 1;
    foreach (unit.beats[j])
      if (unit.beats[j].last && j < last)
        last = j;
    foreach (unit.beats[j]) begin
      src_beats.push_back(unit.beats[j]);
      src_window.push_back(window);
      src_unit_end.push_back(j == last);
      src_end_timed.push_back(j == (planned + BeatBytes - 1) / BeatBytes - 1);
    end
  endfunction

  // Expectations and traffic
  function automatic void queue_segments(gcr_segment segments[$]);
    foreach (segments[k]) begin
      model.run_segment(segments[k]);
      segment_window.push_back(len_windows.size());
      segment_first_beat.push_back(src_beats.size());
      for (int unsigned w = 0; w < SegmentWindows; w++)
        len_windows.push_back(segments[k].window(w));
      for (int unsigned slot = 0; slot < SegmentSlots; slot++)
        if (segments[k].lengths[slot] != 0)
          queue_unit(segments[k], slot, segment_window[$] + slot / WindowSlots);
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

  // Planning done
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

  task automatic issue_command(logic [31:0] command, int expected = RespOkay);
    reg_write(RegControl, command, expected);
  endtask

  task automatic start_segment(gcr_segment segment);
    wait_status(StatusStartPending, 0);
    reg_write(RegUnitSize, {31'd0, segment.large_units});
    reg_write(RegPageBase, {12'd0, segment.page_base});
    reg_write(RegSegmentId, segment.segment_id);
    issue_command(CommandStart);
  endtask

  // Last live window before a window
  function automatic int unsigned last_live_window(gcr_segment segment, int unsigned window);
    for (int w = int'(window) - 1; w >= 0; w--)
      for (int k = 0; k < WindowSlots; k++)
        if (segment.lengths[WindowSlots*w + k] != 0)
          return w;
    return 0;
  endfunction

  // Beats before a window
  function automatic int unsigned beats_before(gcr_segment segment, int unsigned segment_index,
                                               int unsigned window);
    int unsigned count = segment_first_beat[segment_index];
    for (int unsigned slot = 0; slot < WindowSlots*window; slot++)
      if (segment.lengths[slot] != 0)
        count += segment.units[slot].beats.size();
    return count;
  endfunction

  // A FLUSH inside a segment is written with the loader stopped at its window,
  // once the source has sent every unit before it and the planner has had
  // time for the dead windows, so that it lands at that window boundary.
  task automatic flush_inside(gcr_segment segment, int unsigned segment_index,
                              int unsigned window);
    int unsigned global = segment_window[segment_index] + window;
    int unsigned beats = beats_before(segment, segment_index, window);
    while (len_next < global || src_next < beats)
      @(posedge clk);
    wait_cycles(window - last_live_window(segment, window) + 64);
    for (int unsigned n = 0; n < segment.flushes[window]; n++)
      issue_command(CommandFlush);
    wait_cycles(24);
  endtask

  // Segments back to back
  task automatic run_segments(gcr_segment segments[$]);
    int unsigned first = segment_window.size();
    int unsigned stops[$];

    queue_segments(segments);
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

  // Drain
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
    status_read(status);
    if (status[StatusIdle] !== 1 || status[StatusActive] !== 0 || status[StatusStartPending] !== 0)
      fail($sformatf("STATUS %h when quiet, expected ACTIVE 0, START_PENDING 0, IDLE 1", status));
  endtask

  // Stall policy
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
  task automatic reset_both(int unsigned core_cycles = 8, int unsigned reg_cycles = 4);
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

  // Bench state of the core
  task automatic clear_core_traffic();
    model.reset();
    src_beats.delete();
    src_window.delete();
    src_unit_end.delete();
    src_end_timed.delete();
    src_next = 0;
    src_limit = '1;
    len_windows.delete();
    len_next = 0;
    len_limit = '1;
    segment_window.delete();
    segment_first_beat.delete();
  endtask

  task automatic pulse_core_reset(int unsigned length = 8);
    @(posedge clk);
    rst_n <= 0;
    repeat (3) @(posedge clk);
    clear_core_traffic();
    repeat (length - 3) @(posedge clk);
    rst_n <= 1;
  endtask

  task automatic pulse_reg_reset(int unsigned length = 4);
    @(posedge reg_clk);
    reg_rst_n <= 0;
    repeat (length) @(posedge reg_clk);
    reg_rst_n <= 1;
  endtask

  // ---------------------------------------------------------------------------
  // Run end
  // ---------------------------------------------------------------------------

  task automatic finish_run();
    $display("RESULT test %s: %0d pages, %0d updates, %0d source beats, %0d cycles, %0d errors",
             test_name, pages_seen, updates_seen, src_next, cycle, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Stimulus with a known page position
  // ---------------------------------------------------------------------------

  int unsigned build_slot = 0;
  int unsigned build_space = PayloadBytes;

  // Page space after a unit
  function automatic int unsigned space_after(int unsigned space, int unsigned planned);
    while (planned >= space) begin
      planned -= space;
      space = PayloadBytes;
    end
    return space - planned;
  endfunction

  function automatic void put(gcr_segment segment, int unsigned length,
                              unit_kind_t kind = UnitGood, int unsigned amount = 1);
    int unsigned size = segment.unit_size();
    add_unit(segment, build_slot, length, kind, amount);
    build_slot++;
    build_space = space_after(build_space, (length > size) ? size : length);
  endfunction

  // Fill to a page position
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

  function automatic void skip_to_window(int unsigned window);
    if (build_slot < WindowSlots*window)
      build_slot = WindowSlots*window;
  endfunction

  // ---------------------------------------------------------------------------
  // Throughput figure
  // ---------------------------------------------------------------------------

  task automatic report_throughput();
    int last = -1;
    real figure;
    foreach (page_was_flushed[i])
      if (!page_was_flushed[i])
        last = i;
    if (last < 3) begin
      fail($sformatf("only %0d full pages for the throughput figure", last + 1));
      return;
    end
    figure = real'(last * PageBytes) / real'(page_last_cycle[last] - page_first_cycle[1] + 1);
    $display("FIGURE bytes_per_cycle %0.3f", figure);
    $display("RESULT pages 1 to %0d: first beat at cycle %0d, last beat at cycle %0d", last,
             page_first_cycle[1], page_last_cycle[last]);
    if (figure < 64.0)
      fail($sformatf("throughput %0.3f bytes per cycle is below 64.0", figure));
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------

  // One live 64-byte unit per window
  task automatic test_workload();
    gcr_segment segments[$];
    set_stalls(0, 0, 0, 0);
    for (int k = 0; k < 5; k++) begin
      gcr_segment segment = random_header_segment(k[0]);
      for (int unsigned w = 0; w < SegmentWindows; w++)
        add_unit(segment, WindowSlots*w + pick(0, WindowSlots - 1), 64);
      segments.push_back(segment);
    end
    segments[$].flushes[SegmentWindows] = 1;
    run_segments(segments);
    wait_drained();
    check_counters();
    report_throughput();
  endtask

  task automatic test_random(bit large_units, int unsigned count, int unsigned live);
    gcr_segment segments[$];
    set_stalls(10, 10, 15, 15);
    for (int unsigned k = 0; k < count; k++)
      segments.push_back(random_segment(large_units, live));
    segments[$].flushes[SegmentWindows] = 1;
    run_segments(segments);
    wait_drained();
    check_counters();
  endtask

  task automatic test_page_splits();
    gcr_segment units_16k = random_header_segment(1);
    gcr_segment units_4k = random_header_segment(0);
    gcr_segment full_segment;
    gcr_segment segments[$];
    set_stalls(0, 0, 5, 0);

    // 16 KiB units with 1 to 16 bytes left
    build_slot = 0;
    build_space = PayloadBytes;
    for (int unsigned left = 1; left <= 16; left++) begin
      fill_to(units_16k, left);
      put(units_16k, 16384);
    end

    // units that end exactly on a page end
    fill_to(units_16k, 0);
    put(units_16k, PayloadBytes);
    put(units_16k, 16384);
    fill_to(units_16k, 0);
    segments.push_back(units_16k);

    // incompressible 4 KiB units
    build_slot = 0;
    fill_to(units_4k, 0);
    for (int n = 0; n < 3; n++)
      put(units_4k, 4096);
    put(units_4k, 4048);
    for (int n = 0; n < 48; n++)
      put(units_4k, 4096);
    units_4k.flushes[SegmentWindows] = 1;
    segments.push_back(units_4k);

    // 1,023 units of 4,096 bytes ending on the 256th page end
    full_segment = random_header_segment(0);
    build_slot = 0;
    build_space = PayloadBytes;
    for (int n = 0; n < 1023; n++)
      put(full_segment, 4096);
    put(full_segment, 64);
    full_segment.flushes[SegmentWindows] = 1;
    segments.push_back(full_segment);

    run_segments(segments);
    wait_drained();
    check_counters();
  endtask

  task automatic test_crc_errors();
    gcr_segment first = random_header_segment(0);
    gcr_segment dense = random_header_segment(0);
    gcr_segment dense_next = random_header_segment(1);
    gcr_segment segments[$];
    set_stalls(5, 0, 5, 5);

    build_slot = 0;
    build_space = PayloadBytes;
    put(first, 128, UnitBadFcs, 0);
    put(first, 100);
    put(first, 100, UnitBadFcs, 1);
    put(first, 1000, UnitBadBody, 7);
    put(first, 4, UnitBadFcs, 2);
    put(first, 5, UnitBadFcs, 3);
    put(first, 64, UnitBadFcs, 4);
    put(first, 64, UnitBadFcs, 5);
    put(first, 4096, UnitBadBody, 4000);

    // bad units ending on a page end
    fill_to(first, 128);
    put(first, 128, UnitBadFcs, 6);
    fill_to(first, 100);
    put(first, 100, UnitBadFcs, 7);
    fill_to(first, 64);
    put(first, 64);

    // bad units split across a page end
    fill_to(first, 50);
    put(first, 200, UnitBadFcs, 0);
    fill_to(first, 1);
    put(first, 4096, UnitBadBody, 1);
    put(first, 64);
    segments.push_back(first);

    // bad units at full rate
    build_slot = 0;
    put(dense, 64 + (build_space % 64));
    for (int unsigned w = 1; w < SegmentWindows; w++) begin
      build_slot = WindowSlots*w;
      put(dense, 64, (build_space <= 64 || w % 5 == 0) ? UnitBadFcs : UnitGood, w);
    end
    segments.push_back(dense);
    build_slot = 0;
    for (int unsigned w = 0; w < SegmentWindows; w++) begin
      build_slot = WindowSlots*w + w % WindowSlots;
      put(dense_next, 64, (build_space <= 64 || w % 7 == 0) ? UnitBadFcs : UnitGood, w);
    end
    dense_next.flushes[SegmentWindows] = 1;
    segments.push_back(dense_next);

    run_segments(segments);
    wait_drained();
    check_counters();
  endtask

  task automatic test_length_errors();
    gcr_segment units_4k = random_header_segment(0);
    gcr_segment units_16k = random_header_segment(1);
    gcr_segment segments[$];
    set_stalls(5, 5, 5, 5);

    build_slot = 0;
    build_space = PayloadBytes;
    put(units_4k, 300, UnitEarlyLast, 3);
    put(units_4k, 200);
    put(units_4k, 64);
    put(units_4k, 300, UnitEarlyLast, 1);
    put(units_4k, 100);
    put(units_4k, 130, UnitLateLast, 2);
    put(units_4k, 128);
    put(units_4k, 64);
    put(units_4k, 64, UnitLateLast, 1);
    put(units_4k, 77);
    for (int unsigned n = 0; n < 3; n++) begin
      put(units_4k, 100, UnitWrongKeep, n);
      put(units_4k, 90);
    end
    put(units_4k, 128, UnitWrongKeep, 1);
    put(units_4k, 64);
    for (int unsigned length = 1; length <= 3; length++) begin
      put(units_4k, length);
      put(units_4k, 70);
    end
    put(units_4k, 4097, UnitSentFull);
    put(units_4k, 300);
    put(units_4k, 5000);
    put(units_4k, 64);
    put(units_4k, 65535);
    put(units_4k, 4096);
    put(units_4k, 4100, UnitSentFull);
    put(units_4k, 64);

    // early tlast whose zero fill crosses a page end
    fill_to(units_4k, 100);
    put(units_4k, 300, UnitEarlyLast, 1);
    put(units_4k, 64);
    fill_to(units_4k, 40);
    put(units_4k, 130, UnitLateLast, 3);
    put(units_4k, 64);
    segments.push_back(units_4k);

    build_slot = 0;
    put(units_16k, 16385, UnitSentFull);
    put(units_16k, 200);
    put(units_16k, 20000);
    put(units_16k, 100);
    put(units_16k, 16384, UnitEarlyLast, 10);
    put(units_16k, 64);
    put(units_16k, 8000, UnitLateLast, 4);
    put(units_16k, 64);
    put(units_16k, 2);
    put(units_16k, 16384);
    units_16k.flushes[SegmentWindows] = 1;
    segments.push_back(units_16k);

    run_segments(segments);
    wait_drained();
    check_counters();
  endtask

  task automatic test_backpressure();
    gcr_segment segments[$];
    gcr_segment dense = random_header_segment(0);
    int unsigned first_window;

    set_stalls(20, 20, 30, 30);
    segments.push_back(random_segment(0, 40));
    for (int unsigned w = 0; w < SegmentWindows; w++)
      add_unit(dense, WindowSlots*w + pick(0, WindowSlots - 1), 64);
    segments.push_back(dense);
    segments.push_back(random_segment(1, 12));
    segments[$].flushes[SegmentWindows] = 1;

    // START before the lengths are loaded
    queue_segments(segments);
    len_limit = 0;
    start_segment(segments[0]);
    wait_cycles(300);
    reg_expect(RegStatus, 32'h1, 32'h7, "with no lengths loaded");
    if (src_next != 0 || updates_seen != 0)
      fail("traffic before any length was loaded");
    len_limit = '1;

    fork
      begin
        // long destination stall while pages wait
        wait_cycles(600);
        dst_hold = 1;
        wait_cycles(3000);
        dst_hold = 0;

        // long mapping stall across the next load
        while (src_next < segment_first_beat[1] + 20)
          @(posedge clk);
        map_hold = 1;
        wait_cycles(3000);
        if (most_in_flight < QueueBound - 2)
          fail($sformatf("queue never filled under map_ready low (%0d units ahead)",
                         most_in_flight));
        map_hold = 0;
        set_stalls(0, 0, 50, 50);
        wait_cycles(2000);
        set_stalls(20, 20, 30, 30);
      end
      begin
        for (int k = 1; k < segments.size(); k++)
          start_segment(segments[k]);
        wait_planned();
        issue_command(CommandFlush);
      end
    join
    $display("RESULT at most %0d units begun ahead of the updates sent", most_in_flight);
    wait_drained();
    check_counters();

    // the ring and its input buffer take 514 windows ahead of planning
    segments.delete();
    segments.push_back(random_segment(0, 20));
    segments.push_back(random_segment(0, 20));
    segments[$].flushes[SegmentWindows] = 1;
    first_window = len_windows.size();
    set_stalls(0, 0, 0, 0);
    queue_segments(segments);
    wait_cycles(900);
    if (len_next != first_window + SegmentWindows + 2)
      fail($sformatf("%0d windows loaded with none planned, expected 514",
                     len_next - first_window));
    if (src_next != segment_first_beat[segment_first_beat.size() - 2])
      fail("source beat taken with no segment started");
    start_segment(segments[0]);
    start_segment(segments[1]);
    wait_planned();
    issue_command(CommandFlush);
    wait_drained();
    check_counters();
  endtask

  task automatic test_flush();
    gcr_segment segments[$];
    gcr_segment segment;
    int unsigned window;
    int unsigned hold_beat;
    set_stalls(0, 0, 5, 5);

    // FLUSH of an empty page
    issue_command(CommandFlush);
    wait_cycles(40);
    reg_expect(RegPagesClosed, 0, '1, "after FLUSH of an empty page");

    // FLUSH with two units in flight
    segment = random_header_segment(0);
    build_slot = 0;
    build_space = PayloadBytes;
    for (int n = 0; n < 20; n++)
      put(segment, pick(64, 3000));
    window = build_slot / WindowSlots + 3;
    skip_to_window(window - 2);
    put(segment, 700);
    skip_to_window(window - 1);
    put(segment, 90);
    segment.flushes[window] = 1;
    skip_to_window(window);
    build_space = PayloadBytes;
    for (int n = 0; n < 10; n++)
      put(segment, pick(64, 3000));
    segments.push_back(segment);
    queue_segments(segments);
    hold_beat = beats_before(segment, segment_window.size() - 1, window - 2);
    len_limit = segment_window[$] + window;
    src_limit = hold_beat;
    start_segment(segment);
    while (len_next < len_limit || src_next < hold_beat)
      @(posedge clk);
    wait_cycles(64);
    issue_command(CommandFlush);
    wait_cycles(60);
    src_limit = '1;
    len_limit = '1;
    wait_planned();

    // FLUSH after and during the last beats
    for (int ahead = 0; ahead <= 4; ahead += 4) begin
      segments.delete();
      segment = random_header_segment(0);
      build_slot = 0;
      for (int n = 0; n < 12; n++)
        put(segment, pick(4, 2000));
      build_slot = SegmentSlots - 1;
      put(segment, 333);
      segment.flushes[SegmentWindows] = 1;
      segments.push_back(segment);
      queue_segments(segments);
      start_segment(segment);
      while (src_next + ahead < src_beats.size())
        @(posedge clk);
      issue_command(CommandFlush);
      wait_drained();
      check_counters();
      build_space = PayloadBytes;
    end

    // FLUSH after an exactly full page
    segments.delete();
    segment = random_header_segment(0);
    build_slot = 0;
    build_space = PayloadBytes;
    fill_to(segment, 0);
    fill_to(segment, 0);
    segment.flushes[SegmentWindows] = 2;
    segments.push_back(segment);
    run_segments(segments);
    wait_drained();
    check_counters();

    // two FLUSH commands at one boundary
    segments.delete();
    segment = random_header_segment(0);
    build_slot = 0;
    build_space = PayloadBytes;
    for (int n = 0; n < 6; n++)
      put(segment, pick(64, 4096));
    skip_to_window(100);
    segment.flushes[100] = 2;
    build_space = PayloadBytes;
    for (int n = 0; n < 6; n++)
      put(segment, pick(64, 4096));
    segments.push_back(segment);

    // START and FLUSH in one write
    segment = random_header_segment(1);
    segment.flushes[0] = 1;
    segment.flushes[SegmentWindows] = 1;
    build_slot = 0;
    for (int n = 0; n < 5; n++)
      put(segment, pick(64, 16384));
    segments.push_back(segment);
    queue_segments(segments);
    len_limit = segment_window[segment_window.size() - 2] + 100;
    start_segment(segments[0]);
    flush_inside(segments[0], segment_window.size() - 2, 100);
    len_limit = '1;
    wait_planned();
    reg_write(RegUnitSize, 1);
    reg_write(RegPageBase, {12'd0, segment.page_base});
    reg_write(RegSegmentId, segment.segment_id);
    issue_command(CommandStart | CommandFlush);
    wait_planned();
    issue_command(CommandFlush);
    wait_drained();
    check_counters();

    // Row boundary inside a lane, then FLUSH. The last beat of each page
    // starts at the column in a row past row 0 and reaches that column's lane
    // in the next row, and no later beat completes that word.
    segments.delete();
    segment = random_header_segment(0);
    build_slot = 0;
    build_space = PayloadBytes;
    for (int unsigned column = 1; column < BeatBytes; column++) begin
      if (column % 8 == 0)
        continue;
      put(segment, BeatBytes*pick(1, 60) + column - HeaderBytes);
      put(segment, BeatBytes*pick(1, 3) - pick(0, column % 8 - 1));
      window = (build_slot + WindowSlots - 1) / WindowSlots;
      segment.flushes[window] = 1;
      build_slot = WindowSlots*window;
      build_space = PayloadBytes;
    end
    segments.push_back(segment);
    run_segments(segments);
    wait_drained();
    check_counters();
  endtask

  task automatic test_segments();
    gcr_segment segments[$];
    gcr_segment segment;
    set_stalls(5, 5, 5, 5);

    // parameters rewritten after START, before the first window is loaded
    segment = new_segment(0, 20'h0ABCD, 32'h5555_0000);
    build_slot = 3;
    build_space = PayloadBytes;
    put(segment, 6000);
    put(segment, 700);
    segment.flushes[SegmentWindows] = 1;
    segments.push_back(segment);
    queue_segments(segments);
    len_limit = 0;
    start_segment(segment);
    reg_write(RegUnitSize, 32'h1);
    reg_write(RegPageBase, 32'h0_5432);
    reg_write(RegSegmentId, 32'hAAAA_FFFF);
    wait_cycles(60);
    len_limit = '1;
    wait_planned();
    issue_command(CommandFlush);
    wait_drained();
    segments.delete();

    // end 9,000 bytes into page 40, then base 100
    build_slot = 0;
    build_space = PayloadBytes;
    segment = new_segment(0, 20'd39, 32'hA000_0001);
    for (int n = 0; n < 6; n++)
      put(segment, 4096);
    put(segment, 792);
    segments.push_back(segment);

    build_slot = 0;
    segment = new_segment(0, 20'd100, 32'hB000_0002);
    fill_to(segment, 300);
    put(segment, 1000);
    put(segment, 64);
    segments.push_back(segment);

    // no live unit
    segment = new_segment(1, 20'h00700, 32'hC000_0003);
    segments.push_back(segment);

    build_slot = 4000;
    segment = new_segment(1, 20'h00900, 32'hD000_0004);
    put(segment, 16384);
    put(segment, 64);
    segment.flushes[SegmentWindows] = 1;
    segments.push_back(segment);
    build_space = PayloadBytes;

    // base taken after a FLUSH, wrapping at 20 bits
    build_slot = 0;
    segment = new_segment(1, 20'hFFFFE, 32'hE000_0005);
    for (int n = 0; n < 3; n++)
      put(segment, 16384);
    fill_to(segment, 0);
    segments.push_back(segment);

    // base taken after an exactly full page
    build_slot = 8;
    segment = new_segment(0, 20'h12345, 32'hF000_0006);
    put(segment, 4096);
    put(segment, 64);
    segments.push_back(segment);

    // base ignored on a page that holds payload
    build_slot = 16;
    segment = new_segment(0, 20'h54321, 32'h1000_0007);
    put(segment, 4000);
    segment.flushes[SegmentWindows] = 1;
    segments.push_back(segment);

    // single units at slots 5 and 3,000
    build_slot = 5;
    segment = new_segment(0, 20'h00200, 32'h2000_0008);
    put(segment, 500);
    segments.push_back(segment);
    build_slot = 3000;
    segment = new_segment(0, 20'h00300, 32'h3000_0009);
    put(segment, 600);
    segment.flushes[SegmentWindows] = 1;
    segments.push_back(segment);

    run_segments(segments);
    wait_drained();
    check_counters();
  endtask

  task automatic test_random_mixed();
    gcr_segment segments[$];
    set_stalls(15, 10, 20, 20);
    for (int k = 0; k < 4; k++) begin
      gcr_segment segment = random_segment(k == 1 || k == 3, (k % 2 == 1) ? 14 : 45, 6);
      for (int n = 0; n < 4; n++) begin
        int unsigned slot = pick(0, SegmentSlots - 1);
        if (segment.lengths[slot] == 0) begin
          unit_kind_t kind;
          case ($urandom % 5)
            0: kind = UnitEarlyLast;
            1: kind = UnitLateLast;
            2: kind = UnitWrongKeep;
            3: kind = UnitSentFull;
            default: kind = UnitGood;
          endcase
          add_unit(segment, slot, (kind == UnitGood) ? pick(1, 3) :
                   (kind == UnitSentFull) ? segment.unit_size() + pick(1, 200) :
                   pick(130, 3000), kind, pick(1, 2));
        end
      end
      if (chance(60))
        segment.flushes[pick(1, SegmentWindows - 1)] = 1;
      segments.push_back(segment);
    end
    segments[$].flushes[SegmentWindows] = 1;
    fork
      begin
        wait_cycles(3000);
        dst_hold = 1;
        wait_cycles(700);
        dst_hold = 0;
        wait_cycles(2000);
        map_hold = 1;
        wait_cycles(900);
        map_hold = 0;
      end
      run_segments(segments);
    join
    wait_drained();
    check_counters();
  endtask


  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] old_value;
    int response, write_edge, read_edge;
    int coincident = 0;
    logic [11:0] unmapped[$] = '{12'h018, 12'h01C, 12'h038, 12'h03C, 12'h100, 12'h7FC, 12'hFFC};

    // reset values
    reg_expect(RegId, IdValue, '1, "ID");
    reg_expect(RegControl, 0, '1, "CONTROL");
    reg_expect(RegStatus, 32'h4, '1, "STATUS");
    reg_expect(RegUnitSize, 0, '1, "UNIT_SIZE");
    reg_expect(RegPageBase, 0, '1, "PAGE_BASE");
    reg_expect(RegSegmentId, 0, '1, "SEGMENT_ID");
    for (logic [11:0] address = RegSegmentsDone; address <= RegOpenPage; address += 4)
      reg_expect(address, 0, '1, "counter");
    foreach (unmapped[i])
      reg_expect(unmapped[i], 0, '1, "unmapped");

    // field widths
    reg_write(RegUnitSize, 32'hFFFF_FFFF);
    reg_expect(RegUnitSize, 32'h1, '1, "UNIT_SIZE");
    reg_write(RegPageBase, 32'hFFFF_FFFF);
    reg_expect(RegPageBase, 32'h000F_FFFF, '1, "PAGE_BASE");
    reg_write(RegSegmentId, 32'h1234_5678);
    reg_expect(RegSegmentId, 32'h1234_5678, '1, "SEGMENT_ID");

    // strobes and address bits 1 and 0
    write_access(RegSegmentId, 32'hAABB_CCDD, response, write_edge, 0, 0, 0, 4'b0101);
    reg_expect(RegSegmentId, 32'h12BB_56DD, '1, "SEGMENT_ID after strobe 0101");
    write_access(RegSegmentId, 32'h0000_0000, response, write_edge, 0, 0, 0, 4'b0000);
    reg_expect(RegSegmentId, 32'h12BB_56DD, '1, "SEGMENT_ID after strobe 0000");
    write_access(RegPageBase, 32'h0000_00FF, response, write_edge, 0, 0, 0, 4'b0001);
    reg_expect(RegPageBase, 32'h000F_FFFF, '1, "PAGE_BASE after strobe 0001");
    reg_write(RegSegmentId | 12'h3, 32'h0BAD_F00D);
    reg_expect(RegSegmentId | 12'h1, 32'h0BAD_F00D, '1, "SEGMENT_ID at offset 0x015");

    // read-only and unmapped writes
    reg_write(RegId, 32'h0);
    reg_expect(RegId, IdValue, '1, "ID after write");
    for (logic [11:0] address = RegSegmentsDone; address <= RegOpenPage; address += 4) begin
      reg_write(address, 32'hFFFF_FFFF);
      reg_expect(address, 0, '1, "counter after write");
    end
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_expect(unmapped[i], 0, '1, "unmapped after write");
    end
    reg_write(RegStatus, 32'hFFFF_FEFF);
    reg_expect(RegStatus, 32'h4, '1, "STATUS after write of read-only bits");
    reg_write(RegControl, 32'hFFFF_FFFC);
    reg_expect(RegStatus, 32'h4, '1, "STATUS after CONTROL write with no command");

    // channel order and late ready
    write_access(RegPageBase, 32'h0001_1111, response, write_edge, 0, 4, 0);
    reg_expect(RegPageBase, 32'h0001_1111, '1, "PAGE_BASE, AW first");
    write_access(RegPageBase, 32'h0002_2222, response, write_edge, 4, 0, 0);
    reg_expect(RegPageBase, 32'h0002_2222, '1, "PAGE_BASE, W first");
    write_access(RegPageBase, 32'h0003_3333, response, write_edge, 2, 2, 6);
    read_access(RegPageBase, value, response, read_edge, 0, 6);
    if (value !== 32'h0003_3333)
      fail($sformatf("PAGE_BASE reads %h after late ready, expected 00033333", value));

    // write and read of one address at one edge
    for (int n = 0; n < 6; n++) begin
      logic [31:0] next_value = $urandom;
      int write_response, read_response;
      reg_read(RegSegmentId, old_value);
      fork
        write_access(RegSegmentId, next_value, write_response, write_edge, n % 3, n % 2, 0);
        read_access(RegSegmentId, value, read_response, read_edge, n % 3, 0);
      join
      if (read_edge <= write_edge && value !== old_value)
        fail($sformatf("read at edge %0d, write at %0d: read %h, expected the old %h", read_edge,
                       write_edge, value, old_value));
      if (read_edge > write_edge && value !== next_value)
        fail($sformatf("read at edge %0d, write at %0d: read %h, expected the new %h", read_edge,
                       write_edge, value, next_value));
      coincident += int'(read_edge == write_edge);
    end
    $display("RESULT %0d of 6 write and read pairs met at one edge", coincident);

    // commands in core reset
    @(posedge clk);
    rst_n <= 0;
    wait_cycles(30);
    reg_expect(RegStatus, 32'h304, 32'h307, "in core reset");
    issue_command(CommandStart, RespSlverr);
    issue_command(CommandFlush, RespSlverr);
    issue_command(32'h0, RespOkay);
    clear_reset_seen();
    reg_expect(RegStatus, 32'h100, 32'h100, "CORE_RESET_SEEN after W1C in core reset");
    @(posedge clk);
    rst_n <= 1;
    wait_cycles(20);
    reg_expect(RegStatus, 32'h104, '1, "after core reset");
    clear_reset_seen();
    reg_expect(RegStatus, 32'h004, '1, "after W1C");
    reg_expect(RegPageBase, 32'h0003_3333, '1, "PAGE_BASE after core reset");

    // START with one pending
    issue_command(CommandStart);
    issue_command(CommandStart);
    issue_command(CommandStart, RespSlverr);
    issue_command(CommandStart | CommandFlush, RespSlverr);
    reg_expect(RegStatus, 32'h3, 32'h7, "with a segment active and one pending");
    issue_command(CommandFlush);
    wait_cycles(20);
    reg_expect(RegStatus, 32'h3, 32'h7, "after FLUSH of an empty page");
    reg_expect(RegPagesClosed, 0, '1, "PAGES_CLOSED");

    // register reset alone
    pulse_reg_reset();
    reg_expect(RegPageBase, 0, '1, "PAGE_BASE after register reset");
    reg_expect(RegSegmentId, 0, '1, "SEGMENT_ID after register reset");
    reg_expect(RegUnitSize, 0, '1, "UNIT_SIZE after register reset");
    reg_expect(RegStatus, 32'h3, '1, "STATUS after register reset");

    // core reset discards both segments
    pulse_core_reset();
    wait_cycles(10);
    reg_expect(RegStatus, 32'h104, '1, "after core reset with segments");
    clear_reset_seen();
  endtask


  // START until taken
  task automatic start_checked();
    int response, write_edge, read_edge, read_response;
    int tries = 0;
    logic [31:0] status;
    do begin
      fork
        write_access(RegControl, CommandStart, response, write_edge, 0, 0, 0);
        read_access(RegStatus, status, read_response, read_edge, 0, 0);
      join
      if (write_edge == read_edge && write_edge >= 0 &&
          (response == RespSlverr) != (status[StatusCoreInReset] || status[StatusStartPending]))
        fail($sformatf("START response %0d with STATUS %h at the same edge", response, status));
      tries++;
    end while (response != RespOkay && tries < 40);
    if (response != RespOkay)
      fail("START refused 40 times after a reset");
  endtask

  task automatic program_segment(gcr_segment segment);
    reg_write(RegUnitSize, {31'd0, segment.large_units});
    reg_write(RegPageBase, {12'd0, segment.page_base});
    reg_write(RegSegmentId, segment.segment_id);
  endtask

  function automatic void two_segments(ref gcr_segment segments[$]);
    segments.delete();
    segments.push_back(random_segment(0, 30));
    segments.push_back(random_segment(1, 8));
    segments[1].flushes[SegmentWindows] = 1;
  endfunction

  task automatic finish_segments();
    wait_planned();
    issue_command(CommandFlush);
    wait_drained();
    check_counters();
  endtask

  // Open page with one unit
  task automatic open_page_with_unit();
    gcr_segment segments[$];
    gcr_segment segment = random_header_segment(0);
    add_unit(segment, pick(0, SegmentSlots - 1), pick(64, 3000));
    segments.push_back(segment);
    queue_segments(segments);
    start_segment(segment);
    wait_planned();
    while (model.updates.size() > 0)
      @(posedge clk);
  endtask

  // The reset pin falls offset register cycles after the command is offered,
  // or before it for a negative offset. A STATUS read beside the write shows
  // the state at the edge at which the write takes effect.
  task automatic command_with_reset(logic [31:0] command, bit core, int offset,
                                    output int response, output int write_edge,
                                    input int w_delay = 0);
    int read_response, read_edge;
    logic [31:0] status;
    fork
      begin
        repeat ((offset < 0) ? -offset : 0) @(posedge reg_clk);
        fork
          write_access(RegControl, command, response, write_edge, 0, w_delay, 0);
          read_access(RegStatus, status, read_response, read_edge, 0, 0);
        join
      end
      begin
        repeat ((offset > 0) ? offset : 0) @(posedge reg_clk);
        if (core)
          pulse_core_reset();
        else
          pulse_reg_reset();
      end
    join
    if (response == RespOkay && write_edge < 0)
      fail("command answered OKAY without AW and W taken");
    if (response >= 0 && write_edge == read_edge &&
        (response == RespSlverr) != (status[StatusCoreInReset] ||
                                     (command[0] && status[StatusStartPending])))
      fail($sformatf("command %0d response %0d with STATUS %h at the same edge", command,
                     response, status));
    $display("RESULT %s reset at %0d cycles from a %s (W %0d later): response %0d, %s",
             core ? "core" : "register", offset, command[0] ? "START" : "FLUSH", w_delay, response,
             (write_edge < 0) ? "not taken" : (write_edge == read_edge) ?
             $sformatf("taken with STATUS %h", status) : "taken");
  endtask

  task automatic test_resets();
    gcr_segment segments[$];
    gcr_segment next[$];
    int response, write_edge;
    logic [31:0] status;
    set_stalls(10, 10, 10, 10);

    // core reset alone in mid-traffic
    two_segments(segments);
    queue_segments(segments);
    start_segment(segments[0]);
    start_segment(segments[1]);
    two_segments(next);
    wait_cycles(pick(300, 2500));
    fork
      pulse_core_reset();
      program_segment(next[0]);
    join
    queue_segments(next);
    start_checked();
    start_segment(next[1]);
    reg_expect(RegStatus, 32'h100, 32'h300, "after core reset");
    clear_reset_seen();
    finish_segments();

    // register reset alone in mid-traffic
    two_segments(segments);
    queue_segments(segments);
    start_segment(segments[0]);
    start_segment(segments[1]);
    wait_cycles(pick(200, 1500));
    fork
      pulse_reg_reset();
      begin
        do
          @(posedge reg_clk);
        while (!reg_offer);
        reg_expect(RegStatus, 32'h0, 32'h300, "after register reset");
        reg_expect(RegPageBase, 0, '1, "PAGE_BASE after register reset");
        reg_expect(RegSegmentId, 0, '1, "SEGMENT_ID after register reset");
      end
    join
    finish_segments();

    // both resets together in mid-traffic
    two_segments(segments);
    queue_segments(segments);
    start_segment(segments[0]);
    start_segment(segments[1]);
    two_segments(next);
    wait_cycles(pick(300, 2500));
    fork
      pulse_core_reset();
      pulse_reg_reset();
    join
    reg_expect(RegUnitSize, 0, '1, "UNIT_SIZE after both resets");
    program_segment(next[0]);
    queue_segments(next);
    start_checked();
    start_segment(next[1]);
    clear_reset_seen();
    finish_segments();

    // register reset in each cycle of a FLUSH
    for (int step = 0; step < 22; step++) begin
      int offset = step / 2 - 4;
      if (step % 4 < 2) begin
        model.flush();
        issue_command(CommandFlush);
      end
      open_page_with_unit();
      dst_hold = 1;
      command_with_reset(CommandFlush, 0, offset, response, write_edge, step % 2);
      if (write_edge >= 0)
        model.flush();
      wait_cycles(40);
      dst_hold = 0;
      wait_drained();
      check_counters();
    end

    // core reset in each cycle of a FLUSH
    for (int offset = -4; offset <= 6; offset++) begin
      open_page_with_unit();
      dst_hold = 1;
      command_with_reset(CommandFlush, 1, offset, response, write_edge);
      dst_hold = 0;
      wait_cycles(40);
      clear_reset_seen();
      check_counters();
    end

    // core reset in each cycle of a START
    for (int offset = -4; offset <= 6; offset++) begin
      command_with_reset(CommandStart, 1, offset, response, write_edge);
      wait_cycles(4);
      reg_expect(RegStatus, 32'h0, 32'h3, "after core reset during START");
      wait_cycles(40);
      reg_expect(RegStatus, 32'h0, 32'h3, "40 cycles after core reset during START");
      start_checked();
      reg_expect(RegStatus, 32'h1, 32'h3, "after START");
    end
    pulse_core_reset();
    wait_cycles(4);
    clear_reset_seen();

    // register reset in each cycle of a START
    for (int step = 0; step < 22; step++) begin
      int offset = step / 2 - 4;
      command_with_reset(CommandStart, 0, offset, response, write_edge, step % 2);
      wait_cycles(10);
      status_read(status);
      if (status[1:0] !== {1'b0, write_edge >= 0})
        fail($sformatf("STATUS %h after register reset at offset %0d of a START (%s)", status,
                       offset, (write_edge >= 0) ? "taken" : "not taken"));
      pulse_core_reset();
      wait_cycles(4);
      clear_reset_seen();
    end

    // traffic after the resets
    two_segments(segments);
    program_segment(segments[0]);
    queue_segments(segments);
    start_checked();
    start_segment(segments[1]);
    finish_segments();
  endtask

  // ---------------------------------------------------------------------------
  // Run selection
  // ---------------------------------------------------------------------------

  initial begin
    int unsigned seed;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    // power-up reset
    reset_both(10, 5);
    while (core_held || reg_held)
      @(posedge clk);
    reg_expect(RegId, IdValue, '1, "ID");
    clear_reset_seen();

    case (test_name)
      "workload":      test_workload();
      "random_4k":     test_random(0, 4, 80);
      "random_16k":    test_random(1, 3, 24);
      "page_splits":   test_page_splits();
      "crc_errors":    test_crc_errors();
      "length_errors": test_length_errors();
      "backpressure":  test_backpressure();
      "flush":         test_flush();
      "resets":        test_resets();
      "registers":     test_registers();
      "segments":      test_segments();
      "random_mixed":  test_random_mixed();
      default:         fail($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

endmodule
