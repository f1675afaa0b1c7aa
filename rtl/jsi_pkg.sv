// ------------------------------------------------------------------
// jsi_pkg.sv  Shared widths and error codes
// ------------------------------------------------------------------

package jsi_pkg;

  // Widths
  localparam int WORD_BYTES    = 64;
  localparam int WORD_BITS     = 512;
  localparam int OFFSET_BITS   = 24;
  localparam int CODE_BITS     = 5;
  localparam int POSITION_BITS = 7;
  localparam int ROW_ENTRIES   = 16;
  localparam int STACK_LEVELS  = 64;

  // Error codes
  localparam logic [4:0] ERROR_NONE              = 5'h00;
  localparam logic [4:0] ERROR_FORMAT            = 5'h01;
  localparam logic [4:0] ERROR_LENGTH            = 5'h02;
  localparam logic [4:0] ERROR_UTF8              = 5'h03;
  localparam logic [4:0] ERROR_UTF8_TRUNCATED    = 5'h04;
  localparam logic [4:0] ERROR_CONTROL_IN_STRING = 5'h05;
  localparam logic [4:0] ERROR_CONTROL_OUTSIDE   = 5'h06;
  localparam logic [4:0] ERROR_ESCAPE            = 5'h07;
  localparam logic [4:0] ERROR_UNICODE           = 5'h08;
  localparam logic [4:0] ERROR_BACKSLASH_OUTSIDE = 5'h09;
  localparam logic [4:0] ERROR_MISMATCH          = 5'h0A;
  localparam logic [4:0] ERROR_UNDERFLOW         = 5'h0B;
  localparam logic [4:0] ERROR_DEPTH_OVERFLOW    = 5'h0C;
  localparam logic [4:0] ERROR_OPEN_ESCAPE       = 5'h0D;
  localparam logic [4:0] ERROR_OPEN_STRING       = 5'h0E;
  localparam logic [4:0] ERROR_OPEN_BRACKETS     = 5'h0F;

endpackage
