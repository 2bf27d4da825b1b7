// ============================================================================
// gcr_packer.sv
// Garbage-collection relocation packer, top level
// ============================================================================

module gcr_packer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  input  logic [511:0] src_tdata,
  input  logic [63:0]  src_tkeep,
  input  logic         src_tlast,
  input  logic         src_tvalid,
  output logic         src_tready,

  output logic [511:0] dst_tdata,
  output logic [63:0]  dst_tkeep,
  output logic         dst_tlast,
  output logic         dst_tvalid,
  input  logic         dst_tready,

  input  logic [127:0] len_data,
  input  logic         len_valid,
  output logic         len_ready,

  output logic [63:0]  map_data,
  output logic         map_valid,
  input  logic         map_ready,

  input  logic [11:0]  axil_awaddr,
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  output logic [1:0]   axil_bresp,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  input  logic [11:0]  axil_araddr,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,
  output logic         axil_rvalid,
  input  logic         axil_rready,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_reset_sync;
  logic register_reset_sync;

  gcr_reset_sync u_core_reset (
    .clk         (clk),
    .reset_pin_n (rst_n),
    .scan_mode   (scan_mode),
    .reset       (core_reset_sync)
  );

  gcr_reset_sync u_register_reset (
    .clk         (reg_clk),
    .reset_pin_n (reg_rst_n),
    .scan_mode   (scan_mode),
    .reset       (register_reset_sync)
  );

  // Reset copies. The synchronizer output loads one copy for each unit and
  // each port interface and otherwise drives only the port gates, so those
  // gates stay off the units' large reset trees. A port gate takes the output
  // as well as its copy, which closes the port as soon as the output rises
  // and keeps it closed until the units, one edge later, leave reset.
  //
  // The register flops also take the output besides their copy, so they still
  // clear at the next edge, because the 4-cycle minimum of reg_rst_n has no
  // cycle to spare.

  logic control_reset;
  logic planner_reset;
  logic aligner_reset;
  logic crc_reset;
  logic assembler_reset;
  logic queue_reset;
  logic src_copy;
  logic dst_copy;
  logic len_copy;
  logic map_copy;
  logic register_copy;
  logic axil_copy;
  logic register_reset;

  always_ff @(posedge clk) begin
    control_reset   <= core_reset_sync;
    planner_reset   <= core_reset_sync;
    aligner_reset   <= core_reset_sync;
    crc_reset       <= core_reset_sync;
    assembler_reset <= core_reset_sync;
    queue_reset     <= core_reset_sync;
    src_copy        <= core_reset_sync;
    dst_copy        <= core_reset_sync;
    len_copy        <= core_reset_sync;
    map_copy        <= core_reset_sync;
  end

  always_ff @(posedge reg_clk) begin
    register_copy <= register_reset_sync;
    axil_copy     <= register_reset_sync;
  end

  assign register_reset = register_reset_sync | register_copy;

  // chains are stitched after synthesis
  assign scan_out = 16'd0;

  // --------------------------------------------------------------------------
  // Commands from the register domain
  // --------------------------------------------------------------------------

  // The last-seen copies load the toggles every cycle, and a change counts as
  // a command only outside either reset. A toggle that changed at a register
  // edge was cleared by the reset exactly when the register domain was in
  // reset during the cycle before that edge, so that delayed reset masks it.
  // A command written at the edge where the register reset starts is kept.

  logic        start_toggle;
  logic        flush_toggle;
  logic        start_seen;
  logic        flush_seen;
  logic        register_reset_previous;
  logic        command_mask;
  logic        start_event;
  logic        flush_event;
  logic        start_unit_size;
  logic [19:0] start_page_base;
  logic [31:0] start_segment_id;

  always_ff @(posedge reg_clk) begin
    register_reset_previous <= register_reset;
  end

  always_ff @(posedge clk) begin
    start_seen <= start_toggle;
    flush_seen <= flush_toggle;
  end

  assign command_mask = control_reset | register_reset_previous;
  assign start_event  = ~command_mask & (start_toggle != start_seen);
  assign flush_event  = ~command_mask & (flush_toggle != flush_seen);

  // --------------------------------------------------------------------------
  // Pending segment
  // --------------------------------------------------------------------------

  logic        segment_pending;
  logic        segment_unit_size;
  logic [19:0] segment_page_base;
  logic [31:0] segment_id;
  logic        segment_take;

  always_ff @(posedge clk) begin
    if (control_reset)
      segment_pending <= 1'b0;
    else if (start_event)
      segment_pending <= 1'b1;
    else if (segment_take)
      segment_pending <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (start_event) begin
      segment_unit_size <= start_unit_size;
      segment_page_base <= start_page_base;
      segment_id        <= start_segment_id;
    end
  end

  // --------------------------------------------------------------------------
  // Slot planner
  // --------------------------------------------------------------------------

  logic        desc_valid;
  logic        desc_ready;
  logic        desc_flush;
  logic [14:0] desc_length;
  logic [19:0] desc_page;
  logic [13:0] desc_offset;
  logic        desc_length_error;
  logic [31:0] desc_segment_id;
  logic        entry_free;
  logic        entry_push;
  logic [61:0] entry_data;
  logic        planner_busy;
  logic        segment_active;
  logic        segment_done;
  logic [19:0] open_page;

  gcr_slot_planner u_planner (
    .clk               (clk),
    .reset             (planner_reset),
    .len_reset         ({len_copy, core_reset_sync}),
    .scan_en           (scan_en),
    .len_data          (len_data),
    .len_valid         (len_valid),
    .len_ready         (len_ready),
    .segment_pending   (segment_pending),
    .segment_unit_size (segment_unit_size),
    .segment_page_base (segment_page_base),
    .segment_id        (segment_id),
    .segment_take      (segment_take),
    .flush_request     (flush_event),
    .desc_valid        (desc_valid),
    .desc_ready        (desc_ready),
    .desc_flush        (desc_flush),
    .desc_length       (desc_length),
    .desc_page         (desc_page),
    .desc_offset       (desc_offset),
    .desc_length_error (desc_length_error),
    .desc_segment_id   (desc_segment_id),
    .entry_free        (entry_free),
    .entry_push        (entry_push),
    .entry_data        (entry_data),
    .busy              (planner_busy),
    .segment_active    (segment_active),
    .segment_done      (segment_done),
    .open_page         (open_page)
  );

  // --------------------------------------------------------------------------
  // Byte aligner
  // --------------------------------------------------------------------------

  logic [8:0]   row_limit_a;
  logic [8:0]   row_limit_b;
  logic         crc_valid;
  logic [511:0] crc_data;
  logic [63:0]  crc_keep;
  logic         crc_first;
  logic         crc_last;
  logic [5:0]   crc_pad;
  logic         crc_skip;
  logic         crc_length_error;
  logic         fill_valid;
  logic [511:0] fill_data;
  logic [63:0]  fill_this_mask;
  logic [63:0]  fill_wrap_mask;
  logic         fill_cross;
  logic         fill_buffer;
  logic [7:0]   fill_row;
  logic [5:0]   fill_column;
  logic         fill_unit_start;
  logic         fill_unit_end;
  logic         fill_end_in_next;
  logic         fill_page_end;
  logic         fill_continued;
  logic         fill_flush;
  logic [19:0]  fill_page;
  logic [31:0]  fill_segment_id;
  logic         aligner_idle;

  gcr_byte_aligner u_aligner (
    .clk               (clk),
    .reset             (aligner_reset),
    .src_reset         ({src_copy, core_reset_sync}),
    .src_tdata         (src_tdata),
    .src_tkeep         (src_tkeep),
    .src_tlast         (src_tlast),
    .src_tvalid        (src_tvalid),
    .src_tready        (src_tready),
    .desc_valid        (desc_valid),
    .desc_ready        (desc_ready),
    .desc_flush        (desc_flush),
    .desc_length       (desc_length),
    .desc_page         (desc_page),
    .desc_offset       (desc_offset),
    .desc_length_error (desc_length_error),
    .desc_segment_id   (desc_segment_id),
    .row_limit_a       (row_limit_a),
    .row_limit_b       (row_limit_b),
    .crc_valid         (crc_valid),
    .crc_data          (crc_data),
    .crc_keep          (crc_keep),
    .crc_first         (crc_first),
    .crc_last          (crc_last),
    .crc_pad           (crc_pad),
    .crc_skip          (crc_skip),
    .crc_length_error  (crc_length_error),
    .fill_valid        (fill_valid),
    .fill_data         (fill_data),
    .fill_this_mask    (fill_this_mask),
    .fill_wrap_mask    (fill_wrap_mask),
    .fill_cross        (fill_cross),
    .fill_buffer       (fill_buffer),
    .fill_row          (fill_row),
    .fill_column       (fill_column),
    .fill_unit_start   (fill_unit_start),
    .fill_unit_end     (fill_unit_end),
    .fill_end_in_next  (fill_end_in_next),
    .fill_page_end     (fill_page_end),
    .fill_continued    (fill_continued),
    .fill_flush        (fill_flush),
    .fill_page         (fill_page),
    .fill_segment_id   (fill_segment_id),
    .aligner_idle      (aligner_idle)
  );

  // --------------------------------------------------------------------------
  // CRC-32 checker
  // --------------------------------------------------------------------------

  logic verdict_valid;
  logic verdict_crc_error;
  logic verdict_length_error;
  logic crc_idle;

  gcr_crc_checker u_crc (
    .clk                  (clk),
    .reset                (crc_reset),
    .crc_valid            (crc_valid),
    .crc_data             (crc_data),
    .crc_keep             (crc_keep),
    .crc_first            (crc_first),
    .crc_last             (crc_last),
    .crc_pad              (crc_pad),
    .crc_skip             (crc_skip),
    .crc_length_error     (crc_length_error),
    .verdict_valid        (verdict_valid),
    .verdict_crc_error    (verdict_crc_error),
    .verdict_length_error (verdict_length_error),
    .crc_idle             (crc_idle)
  );

  // --------------------------------------------------------------------------
  // Page assembler
  // --------------------------------------------------------------------------

  logic page_closed;
  logic datapath_idle;

  gcr_page_assembler u_assembler (
    .clk                  (clk),
    .reset                (assembler_reset),
    .dst_reset            ({dst_copy, core_reset_sync}),
    .scan_en              (scan_en),
    .fill_valid           (fill_valid),
    .fill_data            (fill_data),
    .fill_this_mask       (fill_this_mask),
    .fill_wrap_mask       (fill_wrap_mask),
    .fill_cross           (fill_cross),
    .fill_buffer          (fill_buffer),
    .fill_row             (fill_row),
    .fill_column          (fill_column),
    .fill_unit_start      (fill_unit_start),
    .fill_unit_end        (fill_unit_end),
    .fill_end_in_next     (fill_end_in_next),
    .fill_page_end        (fill_page_end),
    .fill_continued       (fill_continued),
    .fill_flush           (fill_flush),
    .fill_page            (fill_page),
    .fill_segment_id      (fill_segment_id),
    .aligner_idle         (aligner_idle),
    .verdict_valid        (verdict_valid),
    .verdict_crc_error    (verdict_crc_error),
    .verdict_length_error (verdict_length_error),
    .crc_idle             (crc_idle),
    .row_limit_a          (row_limit_a),
    .row_limit_b          (row_limit_b),
    .dst_tdata            (dst_tdata),
    .dst_tkeep            (dst_tkeep),
    .dst_tlast            (dst_tlast),
    .dst_tvalid           (dst_tvalid),
    .dst_tready           (dst_tready),
    .page_closed          (page_closed),
    .datapath_idle        (datapath_idle)
  );

  // --------------------------------------------------------------------------
  // Mapping-update queue
  // --------------------------------------------------------------------------

  logic queue_empty;
  logic update_sent;
  logic update_crc_error;
  logic update_length_error;

  gcr_map_queue u_queue (
    .clk                  (clk),
    .reset                (queue_reset),
    .map_reset            ({map_copy, core_reset_sync}),
    .scan_en              (scan_en),
    .entry_push           (entry_push),
    .entry_data           (entry_data),
    .entry_free           (entry_free),
    .verdict_valid        (verdict_valid),
    .verdict_crc_error    (verdict_crc_error),
    .verdict_length_error (verdict_length_error),
    .map_valid            (map_valid),
    .map_data             (map_data),
    .map_ready            (map_ready),
    .empty                (queue_empty),
    .update_sent          (update_sent),
    .update_crc_error     (update_crc_error),
    .update_length_error  (update_length_error)
  );

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  gcr_registers u_registers (
    .reg_clk             (reg_clk),
    .reg_reset           (register_reset),
    .axil_reset          ({axil_copy, register_reset_sync}),
    .axil_awaddr         (axil_awaddr),
    .axil_awvalid        (axil_awvalid),
    .axil_awready        (axil_awready),
    .axil_wdata          (axil_wdata),
    .axil_wstrb          (axil_wstrb),
    .axil_wvalid         (axil_wvalid),
    .axil_wready         (axil_wready),
    .axil_bresp          (axil_bresp),
    .axil_bvalid         (axil_bvalid),
    .axil_bready         (axil_bready),
    .axil_araddr         (axil_araddr),
    .axil_arvalid        (axil_arvalid),
    .axil_arready        (axil_arready),
    .axil_rdata          (axil_rdata),
    .axil_rresp          (axil_rresp),
    .axil_rvalid         (axil_rvalid),
    .axil_rready         (axil_rready),
    .start_toggle        (start_toggle),
    .flush_toggle        (flush_toggle),
    .start_unit_size     (start_unit_size),
    .start_page_base     (start_page_base),
    .start_segment_id    (start_segment_id),
    .clk                 (clk),
    .core_reset          (control_reset),
    .segment_pending     (segment_pending),
    .segment_active      (segment_active),
    .planner_busy        (planner_busy),
    .queue_empty         (queue_empty),
    .datapath_idle       (datapath_idle),
    .open_page           (open_page),
    .segment_done        (segment_done),
    .page_closed         (page_closed),
    .update_sent         (update_sent),
    .update_crc_error    (update_crc_error),
    .update_length_error (update_length_error)
  );

endmodule
