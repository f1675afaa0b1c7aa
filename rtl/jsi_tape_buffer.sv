// ------------------------------------------------------------------
// jsi_tape_buffer.sv  Tape row FIFO in eight register files
// ------------------------------------------------------------------

module jsi_tape_buffer
  import jsi_pkg::*;
(
  input  logic                          clk,
  input  logic                          core_reset,

  input  logic                          row_valid,
  output logic                          row_ready,
  input  logic [ROW_ENTRIES*32-1:0]     row_data,
  input  logic                          row_last,
  output logic                          tape_idle,

  output logic                          beat_valid,
  input  logic                          beat_ready,
  output logic [ROW_ENTRIES*32-1:0]     beat_data,
  output logic                          beat_last
);

  localparam int DEPTH  = 128;
  localparam int MACROS = ROW_ENTRIES / 2;

  logic [6:0]                 write_pointer;
  logic [6:0]                 read_pointer;
  logic [7:0]                 stored;
  logic [DEPTH-1:0]           last_flag;
  logic                       read_held;
  logic                       read_last;
  logic [ROW_ENTRIES*32-1:0]  read_data;

  logic                       empty;
  logic                       full;
  logic                       bypass;
  logic                       write;
  logic                       read;

  // ------------------------------------------------------------------
  // Write, read and bypass
  // ------------------------------------------------------------------

  // While nothing is stored or held, a row goes straight to the output
  // register and skips the macros.
  assign empty      = (stored == 8'd0) & ~read_held;
  assign full       = stored == 8'(DEPTH);
  assign tape_idle  = empty & beat_ready;
  assign bypass     = row_valid & tape_idle;
  assign write      = row_valid & ~bypass & ~full;
  assign row_ready  = row_valid & ~full;
  assign read       = (stored != 8'd0) & (~read_held | beat_ready);

  assign beat_valid = read_held | (row_valid & empty);

  // The count is formed for a ready and for a stalled output, since
  // beat_ready follows the port m_axis_tready, which arrives late in the
  // cycle; beat_ready chooses between them last. With beat_ready at 1 a
  // row is written unless it bypasses (empty) or the buffer is full, and
  // a stored row is read whenever there is one; at 0 no row bypasses,
  // and a stored row is read only into an empty output register.
  logic [7:0] stored_ready;
  logic [7:0] stored_stall;
  logic [7:0] stored_next;

  assign stored_ready = stored + 8'(row_valid & ~empty & ~full) - 8'(stored != 8'd0);
  assign stored_stall = stored + 8'(row_valid & ~full) - 8'((stored != 8'd0) & ~read_held);

  jsi_late_select #(
    .WIDTH (8)
  ) u_stored_select (
    .select    (beat_ready),
    .when_high (stored_ready),
    .when_low  (stored_stall),
    .chosen    (stored_next)
  );
  assign beat_data  = read_held ? read_data : row_data;
  assign beat_last  = read_held ? read_last : row_last;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= '0;
      read_held     <= 1'b0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 7'd1;
      end
      if (read) begin
        read_pointer <= read_pointer + 7'd1;
      end
      stored <= stored_next;
      if (read) begin
        read_held <= 1'b1;
      end else if (beat_ready) begin
        read_held <= 1'b0;
      end
    end
  end

  // Last flags
  always_ff @(posedge clk) begin
    if (write) begin
      last_flag[write_pointer] <= row_last;
    end
    if (read) begin
      read_last <= last_flag[read_pointer];
    end
  end

  // ------------------------------------------------------------------
  // Register files
  // ------------------------------------------------------------------

  // Macro m holds entries 2m and 2m+1 of every row
  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    jsi_tape_ram u_ram (
      .clk           (clk),
      .write_enable  (write),
      .write_address (write_pointer),
      .write_data    (row_data[64*m +: 64]),
      .read_enable   (read),
      .read_address  (read_pointer),
      .read_data     (read_data[64*m +: 64])
    );
  end

endmodule
