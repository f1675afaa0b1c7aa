// ------------------------------------------------------------------
// jsi_late_select.sv  Choice by a signal that arrives late in the cycle
// ------------------------------------------------------------------

// Next states that follow the port m_axis_tready are formed for both of
// its values ahead of this module and chosen here. Synthesis maps this
// module on its own (keep_hierarchy) and flattens it after mapping, so
// the choice stays the last logic ahead of the registers, and the late
// signal is not merged back into the logic that forms the two values
// (flow/yosys/synth.tcl).

(* keep_hierarchy *)
module jsi_late_select #(
  parameter int WIDTH = 1
) (
  input  logic             select,
  input  logic [WIDTH-1:0] when_high,
  input  logic [WIDTH-1:0] when_low,
  output logic [WIDTH-1:0] chosen
);

  assign chosen = select ? when_high : when_low;

endmodule
