// Stand-ins for the kit's clock gate and the tape register file in the
// RTL equivalence proof (make check-rtl-equiv). Both sides of the proof
// read the same stand-ins, so only the logic around them is compared.
// The clock gate is a plain AND of the clock and its enables, which gives
// the SAT solver a model where it follows a clock into a cone (a black
// box there stopped Yosys with "No SAT model available"); the register
// file stays a black box. Written here from the ports that
// rtl/jsi_clock_gate.sv and rtl/jsi_tape_ram.sv connect.

module ICGx2_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);
  assign GCLK = CLK & (ENA | SE);
endmodule

(* blackbox *)
module fakeregfile_128x64 (
  input         wclk,
  input         wen_in,
  input  [6:0]  waddr_in,
  input  [63:0] wdata_in,
  input  [63:0] wmask_in,
  input         rclk,
  input         ren_in,
  input  [6:0]  raddr_in,
  output [63:0] rdata_out
);
endmodule
