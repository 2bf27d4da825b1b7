// ============================================================================
// gcr_crc_checker.sv
// Pipelined CRC-32 residue check of source units
// ============================================================================

module gcr_crc_checker (
  input  logic         clk,
  input  logic         reset,
  input  logic         crc_valid,
  input  logic [511:0] crc_data,
  input  logic [63:0]  crc_keep,
  input  logic         crc_first,
  input  logic         crc_last,
  input  logic [5:0]   crc_pad,
  input  logic         crc_skip,
  input  logic         crc_length_error,
  output logic         verdict_valid,
  output logic         verdict_crc_error,
  output logic         verdict_length_error,
  output logic         crc_idle
);

  // --------------------------------------------------------------------------
  // Matrices
  // --------------------------------------------------------------------------

  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;
  localparam logic [31:0] PRESET     = 32'hFFFFFFFF;
  localparam logic [31:0] RESIDUE    = 32'hDEBB20E3;

  function automatic logic [31:0] zero_bit_step(input logic [31:0] state);
    logic [31:0] shifted;
    shifted = state >> 1;
    if (state[0])
      shifted = shifted ^ POLYNOMIAL;
    return shifted;
  endfunction

  // Row i selects the block bits that feed state bit i. Block bit k enters at
  // step k and then rides through the remaining 511 - k zero steps.
  function automatic logic [31:0][511:0] data_matrix();
    logic [31:0]        column;
    logic [31:0][511:0] matrix;
    column = POLYNOMIAL;
    for (int k = 511; k >= 0; k--) begin
      for (int i = 0; i < 32; i++)
        matrix[i][k] = column[i];
      column = zero_bit_step(column);
    end
    return matrix;
  endfunction

  function automatic logic [31:0][31:0] state_matrix();
    logic [31:0]       column;
    logic [31:0][31:0] matrix;
    for (int j = 0; j < 32; j++) begin
      column = 32'd1 << j;
      for (int step = 0; step < 512; step++)
        column = zero_bit_step(column);
      for (int i = 0; i < 32; i++)
        matrix[i][j] = column[i];
    end
    return matrix;
  endfunction

  function automatic logic [31:0] advance_block(input logic [31:0] state);
    logic [31:0] column;
    column = state;
    for (int step = 0; step < 512; step++)
      column = zero_bit_step(column);
    return column;
  endfunction

  // A partial last beat is checked with zeros after its last byte, so the
  // expected register is the residue carried through that many zero bytes.
  function automatic logic [63:0][31:0] residue_table();
    logic [31:0]       column;
    logic [63:0][31:0] table_out;
    column = RESIDUE;
    for (int pad = 0; pad < 64; pad++) begin
      table_out[pad] = column;
      for (int step = 0; step < 8; step++)
        column = zero_bit_step(column);
    end
    return table_out;
  endfunction

  localparam logic [31:0][511:0] DATA_MATRIX   = data_matrix();
  localparam logic [31:0][31:0]  STATE_MATRIX  = state_matrix();
  localparam logic [31:0]        PRESET_TERM   = advance_block(PRESET);
  localparam logic [63:0][31:0]  RESIDUE_TABLE = residue_table();

  // --------------------------------------------------------------------------
  // Stage 1: block term
  // --------------------------------------------------------------------------

  // The term is kept as eight parts, one for each eighth of the beat, and the
  // running state adds them. A parity tree over the whole beat does not fit
  // in the cycle, while the parts add up beside the state's own tree.
  logic [511:0] masked_data;
  logic [31:0]  block_term [8];

  always_comb begin
    for (int b = 0; b < 64; b++)
      masked_data[8*b +: 8] = crc_data[8*b +: 8] & {8{crc_keep[b]}};
  end

  always_comb begin
    for (int e = 0; e < 8; e++)
      for (int i = 0; i < 32; i++)
        block_term[e][i] = ^(masked_data[64*e +: 64] & DATA_MATRIX[i][64*e +: 64]);
  end

  logic        term_valid;
  logic        term_first;
  logic        term_last;
  logic [5:0]  term_pad;
  logic        term_skip;
  logic        term_length_error;
  logic [31:0] term [8];

  always_ff @(posedge clk) begin
    if (reset)
      term_valid <= 1'b0;
    else
      term_valid <= crc_valid;
  end

  always_ff @(posedge clk) begin
    term_first        <= crc_first;
    term_last         <= crc_last;
    term_pad          <= crc_pad;
    term_skip         <= crc_skip;
    term_length_error <= crc_length_error;
    term              <= block_term;
  end

  // --------------------------------------------------------------------------
  // Stage 2: running state
  // --------------------------------------------------------------------------

  logic [31:0] state;
  logic [31:0] carried_term;
  logic [31:0] term_sum;
  logic [31:0] next_state;

  always_comb begin
    for (int i = 0; i < 32; i++)
      carried_term[i] = ^(state & STATE_MATRIX[i]);
  end

  always_comb begin
    term_sum = 32'd0;
    for (int e = 0; e < 8; e++)
      term_sum = term_sum ^ term[e];
  end

  assign next_state = (term_first ? PRESET_TERM : carried_term) ^ term_sum;

  always_ff @(posedge clk) begin
    if (term_valid)
      state <= next_state;
  end

  logic        check_valid;
  logic [31:0] check_residue;
  logic        check_skip;
  logic        check_length_error;

  always_ff @(posedge clk) begin
    if (reset)
      check_valid <= 1'b0;
    else
      check_valid <= term_valid & term_last;
  end

  always_ff @(posedge clk) begin
    check_residue      <= RESIDUE_TABLE[term_pad];
    check_skip         <= term_skip;
    check_length_error <= term_length_error;
  end

  // --------------------------------------------------------------------------
  // Stage 3: verdict
  // --------------------------------------------------------------------------

  logic residue_mismatch;

  assign residue_mismatch = state != check_residue;

  always_ff @(posedge clk) begin
    if (reset) begin
      verdict_valid        <= 1'b0;
      verdict_crc_error    <= 1'b0;
      verdict_length_error <= 1'b0;
    end
    else begin
      verdict_valid        <= check_valid;
      verdict_crc_error    <= check_valid & ~check_skip & residue_mismatch;
      verdict_length_error <= check_valid & check_length_error;
    end
  end

  assign crc_idle = ~term_valid & ~check_valid & ~verdict_valid;

endmodule
