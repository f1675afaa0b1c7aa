// ------------------------------------------------------------------
// jsi_reset_sync.sv  Reset synchronizer with port and logic resets
// ------------------------------------------------------------------

module jsi_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic port_reset,
  output logic logic_reset
);

  logic first_stage_n;
  logic second_stage_n;
  logic reset_held;
  logic port_reset_held;

  // Asynchronous assertion, synchronous release
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      first_stage_n  <= 1'b0;
      second_stage_n <= 1'b0;
    end else begin
      first_stage_n  <= 1'b1;
      second_stage_n <= first_stage_n;
    end
  end

  // Test bypass
  assign reset_held = test_mode ? !reset_n : !second_stage_n;

  // The port reset is asserted with the synchronizer output, so no port
  // completes a transfer at the first edge of a reset, and it is released
  // one cycle after it. The logic reset follows one cycle later on
  // assertion, and both release at the same edge, so no port takes a
  // transfer while the logic behind it is still held.
  always_ff @(posedge clk) begin
    port_reset_held <= reset_held;
    logic_reset     <= port_reset_held & reset_held;
  end

  assign port_reset = reset_held | port_reset_held;

endmodule
