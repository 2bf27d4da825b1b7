// ============================================================================
// gcr_reset_sync.sv
// Reset synchronizer giving an active-high synchronous reset
// ============================================================================

module gcr_reset_sync (
  input  logic clk,
  input  logic reset_pin_n,
  input  logic scan_mode,
  output logic reset
);

  logic first_stage;
  logic second_stage;

  // The raw pin is plain data here: neither flop has an asynchronous pin.
  always_ff @(posedge clk) begin
    first_stage  <= reset_pin_n;
    second_stage <= first_stage;
  end

  // In scan mode the pin drives the reset directly, so that test controls it.
  assign reset = scan_mode ? ~reset_pin_n : ~second_stage;

endmodule
