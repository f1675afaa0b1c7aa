// ------------------------------------------------------------------
// stubs.v  Boxes for the macros and the clock gate wrapper
// ------------------------------------------------------------------

(* blackbox *) module fakeram7_64x256 (input clk, input ce_in, input we_in, input [5:0] addr_in, input [255:0] wd_in, output [255:0] rd_out); endmodule
(* blackbox *) module fakeregfile_128x64 (input wclk, input wen_in, input [6:0] waddr_in, input [63:0] wdata_in, input [63:0] wmask_in, input rclk, input ren_in, input [6:0] raddr_in, output [63:0] rdata_out); endmodule
(* blackbox *) module jsi_clock_gate (input clk, input enable, input test_enable, output gated_clk); endmodule
