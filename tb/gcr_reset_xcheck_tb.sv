// =============================================================================
// gcr_reset_xcheck_tb.sv: control outputs known after a minimum reset
// =============================================================================

`timescale 1ns/1ps

module gcr_reset_xcheck_tb;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  // reg_clk is clk divided by two, with its rising edges on those of clk.
  localparam real PERIOD_NS       = 0.937;
  localparam int  CORE_RESET      = 8;
  localparam int  REGISTER_RESET  = 4;
  localparam int  CHECKED_CYCLES  = 64;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  int   core_edges = 0;
  int   register_edges = 0;

  initial begin
    real edge_ns;
    edge_ns = 0.0;
    forever begin
      edge_ns = edge_ns + PERIOD_NS / 2.0;
      #(edge_ns - $realtime);
      clk = 1'b1;
      reg_clk = !reg_clk;
      edge_ns = edge_ns + PERIOD_NS / 2.0;
      #(edge_ns - $realtime);
      clk = 1'b0;
    end
  end

  always @(posedge clk) core_edges++;
  always @(posedge reg_clk) register_edges++;

  // ---------------------------------------------------------------------------
  // Device under test, every input idle
  // ---------------------------------------------------------------------------

  wire         src_tready;
  wire [511:0] dst_tdata;
  wire [63:0]  dst_tkeep;
  wire         dst_tlast;
  wire         dst_tvalid;
  wire         len_ready;
  wire [63:0]  map_data;
  wire         map_valid;
  wire         axil_awready;
  wire         axil_wready;
  wire [1:0]   axil_bresp;
  wire         axil_bvalid;
  wire         axil_arready;
  wire [31:0]  axil_rdata;
  wire [1:0]   axil_rresp;
  wire         axil_rvalid;
  wire [15:0]  scan_out;

  gcr_packer dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .src_tdata    (512'd0),
    .src_tkeep    (64'd0),
    .src_tlast    (1'b0),
    .src_tvalid   (1'b0),
    .src_tready   (src_tready),
    .dst_tdata    (dst_tdata),
    .dst_tkeep    (dst_tkeep),
    .dst_tlast    (dst_tlast),
    .dst_tvalid   (dst_tvalid),
    .dst_tready   (1'b0),
    .len_data     (128'd0),
    .len_valid    (1'b0),
    .len_ready    (len_ready),
    .map_data     (map_data),
    .map_valid    (map_valid),
    .map_ready    (1'b0),
    .axil_awaddr  (12'd0),
    .axil_awvalid (1'b0),
    .axil_awready (axil_awready),
    .axil_wdata   (32'd0),
    .axil_wstrb   (4'd0),
    .axil_wvalid  (1'b0),
    .axil_wready  (axil_wready),
    .axil_bresp   (axil_bresp),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (1'b0),
    .axil_araddr  (12'd0),
    .axil_arvalid (1'b0),
    .axil_arready (axil_arready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (1'b0),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (16'd0),
    .scan_out     (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Control outputs
  // ---------------------------------------------------------------------------

  // The data buses (dst_tdata, map_data, axil_rdata) are judged only while
  // their valid is high, so they are left out.
  localparam int OUTPUTS = 14;

  string names [OUTPUTS] = '{
    "src_tready", "dst_tkeep", "dst_tlast", "dst_tvalid", "len_ready", "map_valid",
    "axil_awready", "axil_wready", "axil_bresp", "axil_bvalid", "axil_arready",
    "axil_rresp", "axil_rvalid", "scan_out"
  };
  int unknown_count [OUTPUTS];
  int first_unknown [OUTPUTS];

  function automatic logic known(input logic [63:0] value, input int width);
    for (int bit_index = 0; bit_index < width; bit_index++)
      if (value[bit_index] === 1'bx || value[bit_index] === 1'bz)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic logic output_known(input int index);
    case (index)
      0:  return known(64'(src_tready), 1);
      1:  return known(dst_tkeep, 64);
      2:  return known(64'(dst_tlast), 1);
      3:  return known(64'(dst_tvalid), 1);
      4:  return known(64'(len_ready), 1);
      5:  return known(64'(map_valid), 1);
      6:  return known(64'(axil_awready), 1);
      7:  return known(64'(axil_wready), 1);
      8:  return known(64'(axil_bresp), 2);
      9:  return known(64'(axil_bvalid), 1);
      10: return known(64'(axil_arready), 1);
      11: return known(64'(axil_rresp), 2);
      12: return known(64'(axil_rvalid), 1);
      13: return known(64'(scan_out), 16);
      default: return 1'b0;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  // Both pins fall at time 0 and rise at the falling clk edge after rising
  // edge 8, so rst_n is sampled low at 8 clk edges and reg_rst_n at 4
  // reg_clk edges, the minimum of each. Outputs are then sampled at every
  // falling clk edge.
  initial begin
    int failed;
    int unknown_at_start;
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown_count[index] = 0;
      first_unknown[index] = -1;
    end

    // Before the first edge the registers still hold X, which shows that the
    // run is four-state from an unknown start.
    #(PERIOD_NS / 4.0);
    unknown_at_start = 0;
    for (int index = 0; index < OUTPUTS; index++)
      unknown_at_start += !output_known(index);
    $display("XCHECK start: %0d of %0d control outputs unknown before the first edge", unknown_at_start,
             OUTPUTS);
    if (unknown_at_start == 0)
      $error("every control output is known before the first edge, so the run did not start from X");

    wait (core_edges == CORE_RESET);
    @(negedge clk);
    if (register_edges != REGISTER_RESET)
      $error("reg_rst_n was sampled low at %0d reg_clk edges, not %0d", register_edges, REGISTER_RESET);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    $display("XCHECK resets released at %0.3f ns after %0d clk and %0d reg_clk edges", $realtime,
             core_edges, register_edges);

    for (int cycle = 1; cycle <= CHECKED_CYCLES; cycle++) begin
      @(negedge clk);
      for (int index = 0; index < OUTPUTS; index++) begin
        if (!output_known(index)) begin
          if (first_unknown[index] < 0)
            first_unknown[index] = cycle;
          unknown_count[index]++;
        end
      end
    end

    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_count[index] != 0) begin
        $display("XCHECK output %s unknown in %0d of %0d cycles, first %0d cycles after reset", names[index],
                 unknown_count[index], CHECKED_CYCLES, first_unknown[index]);
        failed++;
      end else
        $display("XCHECK output %s known in all %0d cycles", names[index], CHECKED_CYCLES);
    end
    $display("XCHECK values: src_tready %b dst_tvalid %b dst_tlast %b len_ready %b map_valid %b", src_tready,
             dst_tvalid, dst_tlast, len_ready, map_valid);
    $display("XCHECK values: awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rresp %b",
             axil_awready, axil_wready, axil_bvalid, axil_bresp, axil_arready, axil_rvalid, axil_rresp);
    if (failed != 0) begin
      $display("XCHECK FAIL: %0d control outputs unknown after reset", failed);
      $error("%0d control outputs unknown after reset", failed);
    end else
      $display("XCHECK PASS");
    $finish;
  end

endmodule
