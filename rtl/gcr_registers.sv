// ============================================================================
// gcr_registers.sv
// AXI4-Lite register file, commands, status and counters
// ============================================================================

module gcr_registers (
  input  logic        reg_clk,
  input  logic        reg_reset,
  input  logic [1:0]  axil_reset,

  input  logic [11:0] axil_awaddr,
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  output logic [1:0]  axil_bresp,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  input  logic [11:0] axil_araddr,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,
  output logic        axil_rvalid,
  input  logic        axil_rready,

  output logic        start_toggle,
  output logic        flush_toggle,
  output logic        start_unit_size,
  output logic [19:0] start_page_base,
  output logic [31:0] start_segment_id,

  input  logic        clk,
  input  logic        core_reset,
  input  logic        segment_pending,
  input  logic        segment_active,
  input  logic        planner_busy,
  input  logic        queue_empty,
  input  logic        datapath_idle,
  input  logic [19:0] open_page,
  input  logic        segment_done,
  input  logic        page_closed,
  input  logic        update_sent,
  input  logic        update_crc_error,
  input  logic        update_length_error
);

  localparam logic [31:0] BLOCK_ID = 32'h4743_5201;
  localparam logic [1:0]  OKAY     = 2'b00;
  localparam logic [1:0]  SLVERR   = 2'b10;

  // word addresses
  localparam logic [9:0] ID_WORD            = 10'h000;
  localparam logic [9:0] CONTROL_WORD       = 10'h001;
  localparam logic [9:0] STATUS_WORD        = 10'h002;
  localparam logic [9:0] UNIT_SIZE_WORD     = 10'h003;
  localparam logic [9:0] PAGE_BASE_WORD     = 10'h004;
  localparam logic [9:0] SEGMENT_ID_WORD    = 10'h005;
  localparam logic [9:0] SEGMENTS_DONE_WORD = 10'h008;
  localparam logic [9:0] PAGES_CLOSED_WORD  = 10'h009;
  localparam logic [9:0] UNITS_MOVED_WORD   = 10'h00A;
  localparam logic [9:0] CRC_ERRORS_WORD    = 10'h00B;
  localparam logic [9:0] LENGTH_ERRORS_WORD = 10'h00C;
  localparam logic [9:0] OPEN_PAGE_WORD     = 10'h00D;

  // --------------------------------------------------------------------------
  // Core-domain counters
  // --------------------------------------------------------------------------

  // Each counter is two 16-bit halves. The carry into the upper half comes
  // from a flop that marks the lower half as all ones, which keeps the
  // increment chain at 16 bits in one core cycle.

  localparam int COUNTERS = 5;

  logic [COUNTERS-1:0] count_event;
  logic [COUNTERS-1:0] low_full;
  logic [15:0]         count_low  [COUNTERS];
  logic [15:0]         count_high [COUNTERS];

  assign count_event = {update_length_error, update_crc_error, update_sent, page_closed, segment_done};

  always_ff @(posedge clk) begin
    for (int c = 0; c < COUNTERS; c++) begin
      if (core_reset) begin
        count_low[c]  <= 16'd0;
        count_high[c] <= 16'd0;
        low_full[c]   <= 1'b0;
      end else if (count_event[c]) begin
        count_low[c] <= count_low[c] + 16'd1;
        low_full[c]  <= count_low[c] == 16'hFFFE;
        if (low_full[c])
          count_high[c] <= count_high[c] + 16'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Write channel
  // --------------------------------------------------------------------------

  // The write takes effect at the edge where the later of AW and W is taken,
  // using the port value of whichever arrives in that cycle.

  logic        awready_q;
  logic        wready_q;
  logic        bvalid_q;
  logic [1:0]  bresp_q;
  logic        address_held;
  logic        data_held;
  logic [9:0]  held_address;
  logic [31:0] held_data;
  logic [3:0]  held_strobe;
  logic        address_take;
  logic        data_take;
  logic        write_now;
  logic [9:0]  write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;

  assign axil_awready = awready_q & ~|axil_reset;
  assign axil_wready  = wready_q & ~|axil_reset;
  assign axil_bvalid  = bvalid_q & ~|axil_reset;
  assign axil_bresp   = bresp_q;

  assign address_take  = axil_awvalid & axil_awready;
  assign data_take     = axil_wvalid & axil_wready;
  assign write_now     = (address_held | address_take) & (data_held | data_take);
  assign write_address = address_held ? held_address : axil_awaddr[11:2];
  assign write_data    = data_held ? held_data : axil_wdata;
  assign write_strobe  = data_held ? held_strobe : axil_wstrb;

  // --------------------------------------------------------------------------
  // Register file and commands
  // --------------------------------------------------------------------------

  logic        unit_size;
  logic [19:0] page_base;
  logic [31:0] segment_id;
  logic        reset_seen;
  logic        start_command;
  logic        flush_command;
  logic        command_error;
  logic        command_accepted;
  logic        clear_reset_seen;
  logic        write_unit_size;
  logic        write_page_base;
  logic        write_segment_id;

  assign start_command    = write_now & (write_address == CONTROL_WORD) & write_strobe[0] & write_data[0];
  assign flush_command    = write_now & (write_address == CONTROL_WORD) & write_strobe[0] & write_data[1];
  assign command_error    = (start_command | flush_command) & (core_reset | (start_command & segment_pending));
  assign command_accepted = ~command_error;
  assign clear_reset_seen = write_now & (write_address == STATUS_WORD) & write_strobe[1] & write_data[8];
  assign write_unit_size  = write_now & (write_address == UNIT_SIZE_WORD);
  assign write_page_base  = write_now & (write_address == PAGE_BASE_WORD);
  assign write_segment_id = write_now & (write_address == SEGMENT_ID_WORD);

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      awready_q    <= 1'b1;
      wready_q     <= 1'b1;
      bvalid_q     <= 1'b0;
      bresp_q      <= OKAY;
      address_held <= 1'b0;
      data_held    <= 1'b0;
    end else begin
      if (address_take)
        awready_q <= 1'b0;
      if (data_take)
        wready_q <= 1'b0;
      if (address_take & ~write_now)
        address_held <= 1'b1;
      if (data_take & ~write_now)
        data_held <= 1'b1;
      if (write_now) begin
        address_held <= 1'b0;
        data_held    <= 1'b0;
        bvalid_q     <= 1'b1;
        bresp_q      <= command_error ? SLVERR : OKAY;
      end
      if (bvalid_q & axil_bready) begin
        bvalid_q  <= 1'b0;
        awready_q <= 1'b1;
        wready_q  <= 1'b1;
      end
    end
  end

  always_ff @(posedge reg_clk) begin
    if (address_take)
      held_address <= axil_awaddr[11:2];
    if (data_take) begin
      held_data   <= axil_wdata;
      held_strobe <= axil_wstrb;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      unit_size    <= 1'b0;
      page_base    <= 20'd0;
      segment_id   <= 32'd0;
      reset_seen   <= 1'b0;
      start_toggle <= 1'b0;
      flush_toggle <= 1'b0;
    end else begin
      if (write_unit_size & write_strobe[0])
        unit_size <= write_data[0];
      if (write_page_base & write_strobe[0])
        page_base[7:0] <= write_data[7:0];
      if (write_page_base & write_strobe[1])
        page_base[15:8] <= write_data[15:8];
      if (write_page_base & write_strobe[2])
        page_base[19:16] <= write_data[19:16];
      for (int b = 0; b < 4; b++)
        if (write_segment_id & write_strobe[b])
          segment_id[8*b +: 8] <= write_data[8*b +: 8];
      reset_seen <= core_reset | (reset_seen & ~clear_reset_seen);
      if (start_command & command_accepted)
        start_toggle <= ~start_toggle;
      if (flush_command & command_accepted)
        flush_toggle <= ~flush_toggle;
    end
  end

  // The core copies these when it sees the START toggle, so later writes to
  // the parameter registers cannot reach a segment already started.
  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      start_unit_size  <= 1'b0;
      start_page_base  <= 20'd0;
      start_segment_id <= 32'd0;
    end else if (start_command & command_accepted) begin
      start_unit_size  <= unit_size;
      start_page_base  <= page_base;
      start_segment_id <= segment_id;
    end
  end

  // --------------------------------------------------------------------------
  // Read channel
  // --------------------------------------------------------------------------

  logic        arready_q;
  logic        rvalid_q;
  logic [31:0] rdata_q;
  logic        address_read_take;
  logic [9:0]  read_address;
  logic        status_active;
  logic        status_pending;
  logic        status_idle;
  logic [31:0] status_word;
  logic [31:0] read_value;

  assign axil_arready = arready_q & ~|axil_reset;
  assign axil_rvalid  = rvalid_q & ~|axil_reset;
  assign axil_rdata   = rdata_q;
  assign axil_rresp   = OKAY;

  assign address_read_take = axil_arvalid & axil_arready;
  assign read_address      = axil_araddr[11:2];

  // core values read as their reset values while the core is in reset
  assign status_active  = ~core_reset & segment_active;
  assign status_pending = ~core_reset & segment_pending;
  assign status_idle    = core_reset | (~planner_busy & ~segment_pending & queue_empty & datapath_idle);
  assign status_word    = {22'd0, core_reset, reset_seen, 5'd0, status_idle, status_pending, status_active};

  always_comb begin
    case (read_address)
      ID_WORD:            read_value = BLOCK_ID;
      STATUS_WORD:        read_value = status_word;
      UNIT_SIZE_WORD:     read_value = {31'd0, unit_size};
      PAGE_BASE_WORD:     read_value = {12'd0, page_base};
      SEGMENT_ID_WORD:    read_value = segment_id;
      SEGMENTS_DONE_WORD: read_value = core_reset ? 32'd0 : {count_high[0], count_low[0]};
      PAGES_CLOSED_WORD:  read_value = core_reset ? 32'd0 : {count_high[1], count_low[1]};
      UNITS_MOVED_WORD:   read_value = core_reset ? 32'd0 : {count_high[2], count_low[2]};
      CRC_ERRORS_WORD:    read_value = core_reset ? 32'd0 : {count_high[3], count_low[3]};
      LENGTH_ERRORS_WORD: read_value = core_reset ? 32'd0 : {count_high[4], count_low[4]};
      OPEN_PAGE_WORD:     read_value = core_reset ? 32'd0 : {12'd0, open_page};
      default:            read_value = 32'd0;
    endcase
  end

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      arready_q <= 1'b1;
      rvalid_q  <= 1'b0;
    end else begin
      if (address_read_take) begin
        arready_q <= 1'b0;
        rvalid_q  <= 1'b1;
      end
      if (rvalid_q & axil_rready) begin
        arready_q <= 1'b1;
        rvalid_q  <= 1'b0;
      end
    end
  end

  always_ff @(posedge reg_clk) begin
    if (address_read_take)
      rdata_q <= read_value;
  end

endmodule
