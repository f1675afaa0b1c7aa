// ------------------------------------------------------------------
// asap7_sequential.sv  ASAP7 flop and clock gate models
// ------------------------------------------------------------------

// Every model here stores the inverted state (IQN) that Liberty gives,
// so QN is the stored bit itself.

// ------------------------------------------------------------------
// Scan flop (SDFH)
// ------------------------------------------------------------------

module asap7_scan_flop (
  input  logic CLK,
  input  logic D,
  input  logic SE,
  input  logic SI,
  output logic QN
);

  always_ff @(posedge CLK) begin
    QN <= SE ? ~SI : ~D;
  end

endmodule

// ------------------------------------------------------------------
// Flop (DFFHQN)
// ------------------------------------------------------------------

module asap7_flop (
  input  logic CLK,
  input  logic D,
  output logic QN
);

  always_ff @(posedge CLK) begin
    QN <= ~D;
  end

endmodule

// ------------------------------------------------------------------
// Flop with asynchronous set and reset (DFFASRHQN)
// ------------------------------------------------------------------

// SETN clears IQN and wins when both are low, as clear_preset_var1 says.
module asap7_async_flop (
  input  logic CLK,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  output logic QN
);

  always_ff @(posedge CLK or negedge SETN or negedge RESETN) begin
    if (!SETN) begin
      QN <= 1'b0;
    end else if (!RESETN) begin
      QN <= 1'b1;
    end else begin
      QN <= ~D;
    end
  end

endmodule

// ------------------------------------------------------------------
// Integrated clock gate (ICG)
// ------------------------------------------------------------------

module asap7_clock_gate (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
