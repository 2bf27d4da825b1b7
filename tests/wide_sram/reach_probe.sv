// ============================================================================
// reach_probe.sv
// Counts of the pair cases that a bench run reaches
// ============================================================================

module gcr_reach_probe;

  `ifndef PROBE_DUT
  `define PROBE_DUT gcr_packer_tb.dut
  `endif
  `define ASM `PROBE_DUT.u_assembler
  `define PLN `PROBE_DUT.u_planner

  int beat_start [64];
  int inner_boundary_covered;
  int inner_boundary_alone;
  int edge_boundary;
  int pending_alone;
  int cross_draining;
  int cross_start [64];
  int cross_row_one_inner;
  int load_waits;
  int last_window_loads;
  int core_reset_mid_page;
  int core_reset_pending;
  int register_reset_alone;

  logic inner_last;
  logic core_reset_last;
  logic register_reset_last;

  // Beats, boundaries and page ends
  always @(posedge `PROBE_DUT.clk) begin
    if (`ASM.beat_bytes && |`ASM.fill_this_mask)
      beat_start[`ASM.fill_column]++;

    if (inner_last && `ASM.pending_valid) begin
      if (`ASM.pending_covered)
        inner_boundary_covered++;
      else
        inner_boundary_alone++;
    end
    inner_last <= `ASM.pending_next && (`ASM.fill_column % 16 == 8);
    if (`ASM.pending_next && `ASM.fill_column % 8 != 0)
      edge_boundary++;
    if (`ASM.pending_valid && !`ASM.pending_covered)
      pending_alone++;

    if (`ASM.beat_bytes && `ASM.fill_cross) begin
      cross_start[`ASM.fill_column]++;
      if (`ASM.page_closed_flag[`ASM.other_buffer])
        cross_draining++;
      if (|`ASM.fill_wrap_mask[63:48] && !`ASM.fill_wrap_mask[63])
        cross_row_one_inner++;
    end

    // Length table
    if (`PLN.load_count != 2'd0 && !`PLN.ring_full && `PLN.read_issue &&
        `PLN.plan_pointer[0] == `PLN.load_pointer[0])
      load_waits++;
    if (`PLN.load_drain && `PLN.load_pointer[8:0] == 9'd511)
      last_window_loads++;

    // Resets
    if (`PROBE_DUT.core_reset_sync && !core_reset_last) begin
      if (|`ASM.page_open)
        core_reset_mid_page++;
      if (`ASM.pending_valid)
        core_reset_pending++;
    end
    core_reset_last <= `PROBE_DUT.core_reset_sync;
    if (`PROBE_DUT.register_reset_sync && !register_reset_last && !`PROBE_DUT.core_reset_sync)
      register_reset_alone++;
    register_reset_last <= `PROBE_DUT.register_reset_sync;
  end

  final begin
    int columns;
    int cross_columns;
    columns = 0;
    cross_columns = 0;
    for (int c = 0; c < 64; c++) begin
      if (beat_start[c] > 0)
        columns++;
      if (cross_start[c] > 0)
        cross_columns++;
    end
    $display("REACH beat_start_columns %0d of 64", columns);
    for (int c = 0; c < 64; c += 8)
      $display("REACH beat_start[%0d..%0d] %0d %0d %0d %0d %0d %0d %0d %0d", c, c + 7,
               beat_start[c], beat_start[c + 1], beat_start[c + 2], beat_start[c + 3],
               beat_start[c + 4], beat_start[c + 5], beat_start[c + 6], beat_start[c + 7]);
    $display("REACH boundary_at_lane_edge_then_covered %0d", inner_boundary_covered);
    $display("REACH boundary_at_lane_edge_then_alone %0d", inner_boundary_alone);
    $display("REACH boundary_inside_lane %0d", edge_boundary);
    $display("REACH pending_written_alone %0d", pending_alone);
    $display("REACH cross_beats_start_columns %0d of 64", cross_columns);
    $display("REACH cross_while_other_page_drains %0d", cross_draining);
    $display("REACH cross_row_one_ends_inside_pair_0 %0d", cross_row_one_inner);
    $display("REACH length_load_waits_for_read %0d", load_waits);
    $display("REACH last_window_loads %0d", last_window_loads);
    $display("REACH core_reset_mid_page %0d", core_reset_mid_page);
    $display("REACH core_reset_with_pending_pair %0d", core_reset_pending);
    $display("REACH register_reset_alone %0d", register_reset_alone);
  end

endmodule
