// ------------------------------------------------------------------
// jsi_tape_packer.sv  Staging rows of sixteen tape entries
// ------------------------------------------------------------------

module jsi_tape_packer
  import jsi_pkg::*;
#(
  parameter int TAPE_LANES = 16
) (
  input  logic                                clk,
  input  logic                                core_reset,
  input  logic                                scan_en,

  input  logic                                entry_valid,
  output logic                                entry_ready,
  input  logic [TAPE_LANES:0][31:0]           entry_data,
  input  logic [4:0]                          entry_count,
  input  logic                                entry_end,
  input  logic                                entry_error,
  input  logic [CODE_BITS-1:0]                entry_error_code,
  input  logic [OFFSET_BITS-1:0]              entry_error_offset,

  output logic                                row_valid,
  input  logic                                row_ready,
  output logic [ROW_ENTRIES*32-1:0]           row_data,
  output logic                                row_last,
  input  logic                                tape_idle,

  output logic                                document_done,
  output logic                                document_error,
  output logic [CODE_BITS-1:0]                error_code,
  output logic [OFFSET_BITS-1:0]              error_offset
);

  // One row more than a pass can span from a partly filled row
  localparam int ROWS             = (TAPE_LANES + 2 * ROW_ENTRIES - 1) / ROW_ENTRIES + 1;
  localparam int POINTER_BITS     = $clog2(ROWS);
  localparam int WINDOW_POSITIONS = TAPE_LANES + ROW_ENTRIES;

  // ------------------------------------------------------------------
  // Staging state
  // ------------------------------------------------------------------

  logic [POINTER_BITS-1:0]                      head;
  logic [POINTER_BITS-1:0]                      tail;
  logic [3:0]                                   column;
  logic [2:0]                                   ready_count;

  wire  [ROWS-1:0][ROW_ENTRIES-1:0][31:0]       staging;
  logic [ROWS-1:0][4:0]                         row_fill;
  logic [ROWS-1:0]                              row_end;
  logic [ROWS-1:0]                              row_error;
  logic [ROWS-1:0][CODE_BITS-1:0]               row_error_code;
  logic [ROWS-1:0][OFFSET_BITS-1:0]             row_error_offset;

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer,
                                                     input logic [2:0] step);
    logic [POINTER_BITS+2:0] sum;
    sum = (POINTER_BITS+3)'(pointer) + (POINTER_BITS+3)'(step);
    if (sum >= (POINTER_BITS+3)'(ROWS)) begin
      sum = sum - (POINTER_BITS+3)'(ROWS);
    end
    return sum[POINTER_BITS-1:0];
  endfunction

  // ------------------------------------------------------------------
  // Room for the presented pass
  // ------------------------------------------------------------------

  // The head row leaves at this edge whenever the tape buffer has space,
  // so the staging may reuse it for the pass.
  logic [5:0] offered_end;
  logic [2:0] offered_rows;
  logic [3:0] rows_after;

  assign offered_end  = 6'(column) + 6'(entry_count);
  assign offered_rows = (offered_end == 6'd0) ? 3'(entry_end) : 3'((offered_end + 6'd15) >> 4);
  assign rows_after   = 4'(ready_count) - 4'(row_ready) + 4'(offered_rows);
  assign entry_ready  = rows_after <= 4'(ROWS);

  // ------------------------------------------------------------------
  // Append
  // ------------------------------------------------------------------

  logic       append;
  logic [5:0] fill_end;
  logic [2:0] full_rows;
  logic [3:0] remainder;
  logic       close_end;
  logic       timeout_due;
  logic       timeout;
  logic [2:0] ready_add_base;

  assign append    = entry_valid & entry_ready;
  assign fill_end  = append ? offered_end : 6'(column);
  assign full_rows = 3'(fill_end >> 4);
  assign remainder = fill_end[3:0];
  assign close_end = append & entry_end;

  // A partial tail row has waited at least the current cycle. It closes
  // early only while the tape buffer is empty and the output can take it.
  // tape_idle follows the port m_axis_tready, which arrives late in the
  // cycle, and a timeout closes the tail row alone (full_rows is 0). So
  // the rows closed, the tail and the count are formed without a timeout
  // and for the timeout apart, and tape_idle chooses between them last.
  assign timeout_due = (column != 4'd0) & ~close_end & (full_rows == 3'd0)
                     & (ready_count == 3'd0);
  assign timeout     = timeout_due & tape_idle;

  // Rows closed without a timeout
  always_comb begin
    if (close_end) begin
      if (remainder == 4'd0 && fill_end != 6'd0) begin
        ready_add_base = full_rows;
      end else begin
        ready_add_base = full_rows + 3'd1;
      end
    end else begin
      ready_add_base = full_rows;
    end
  end

  // Pass entries shifted to the tail column
  logic [WINDOW_POSITIONS-1:0][31:0] window;

  assign window = (WINDOW_POSITIONS*32)'(entry_data) << (32 * column);

  // Row offsets from the tail
  logic [ROWS-1:0][POINTER_BITS:0] row_offset;

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      if (POINTER_BITS'(r) >= tail) begin
        row_offset[r] = (POINTER_BITS+1)'(r) - (POINTER_BITS+1)'(tail);
      end else begin
        row_offset[r] = (POINTER_BITS+1)'(r + ROWS) - (POINTER_BITS+1)'(tail);
      end
    end
  end

  // Entry writes, one clock gate per staging entry
  logic         slot_write [ROWS][ROW_ENTRIES];
  logic [31:0]  slot_data [ROWS][ROW_ENTRIES];

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      for (int s = 0; s < ROW_ENTRIES; s++) begin
        slot_write[r][s] = 1'b0;
        slot_data[r][s]  = window[s];
        for (int k = 0; k * ROW_ENTRIES + s < WINDOW_POSITIONS && k < ROWS; k++) begin
          if (row_offset[r] == (POINTER_BITS+1)'(k)) begin
            slot_data[r][s]  = window[k*ROW_ENTRIES+s];
            slot_write[r][s] = append & (6'(k * ROW_ENTRIES + s) >= 6'(column))
                             & (6'(k * ROW_ENTRIES + s) < offered_end);
          end
        end
      end
    end
  end

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    for (genvar s = 0; s < ROW_ENTRIES; s++) begin : g_entry
      logic        entry_clk;
      logic [31:0] entry_value;

      jsi_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (slot_write[r][s]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_value <= slot_data[r][s];
      end

      assign staging[r][s] = entry_value;
    end
  end

  // Rows closed at this edge: without a timeout, and with the tail row as
  // well if a timeout is due, chosen by tape_idle last
  logic [ROWS-1:0] close_base;
  logic [ROWS-1:0] close_tail;
  logic [ROWS-1:0] row_close;

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      close_base[r] = row_offset[r] < (POINTER_BITS+1)'(ready_add_base);
      close_tail[r] = timeout_due & (row_offset[r] == '0);
    end
  end

  jsi_late_select #(
    .WIDTH (ROWS)
  ) u_close_select (
    .select    (tape_idle),
    .when_high (close_base | close_tail),
    .when_low  (close_base),
    .chosen    (row_close)
  );

  always_ff @(posedge clk) begin
    for (int r = 0; r < ROWS; r++) begin
      if (row_close[r]) begin
        row_fill[r]         <= (row_offset[r] < (POINTER_BITS+1)'(full_rows)) ? 5'd16 : 5'(remainder);
        row_end[r]          <= close_end & (row_offset[r] == (POINTER_BITS+1)'(ready_add_base - 3'd1));
        row_error[r]        <= entry_error;
        row_error_code[r]   <= entry_error_code;
        row_error_offset[r] <= entry_error_offset;
      end
    end
  end

  // Pointers, with the tail and the count formed without a timeout and
  // with one if it is due, chosen by tape_idle last
  logic [POINTER_BITS-1:0] tail_base;
  logic [POINTER_BITS-1:0] tail_timeout;
  logic [2:0]              count_base;
  logic [2:0]              count_timeout;
  logic [POINTER_BITS-1:0] tail_next;
  logic [2:0]              count_next;

  assign tail_base     = advance(tail, ready_add_base);
  assign tail_timeout  = advance(tail, 3'd1);
  assign count_base    = ready_count - 3'(row_ready) + ready_add_base;
  assign count_timeout = ready_count - 3'(row_ready) + 3'd1;

  jsi_late_select #(
    .WIDTH (POINTER_BITS + 3)
  ) u_pointer_select (
    .select    (tape_idle),
    .when_high (timeout_due ? {tail_timeout, count_timeout} : {tail_base, count_base}),
    .when_low  ({tail_base, count_base}),
    .chosen    ({tail_next, count_next})
  );

  always_ff @(posedge clk) begin
    if (core_reset) begin
      head        <= '0;
      tail        <= '0;
      column      <= '0;
      ready_count <= '0;
    end else begin
      head        <= advance(head, 3'(row_ready));
      tail        <= tail_next;
      column      <= (close_end | timeout) ? 4'd0 : remainder;
      ready_count <= count_next;
    end
  end

  // ------------------------------------------------------------------
  // Head row out
  // ------------------------------------------------------------------

  // Lanes past the fill are driven to zero, since the tape output keeps
  // exactly the non-zero lanes.
  logic [ROW_ENTRIES-1:0][31:0] head_row;

  assign row_valid = ready_count != 3'd0;
  assign row_last  = row_end[head];
  assign head_row  = staging[head];

  always_comb begin
    for (int s = 0; s < ROW_ENTRIES; s++) begin
      row_data[32*s +: 32] = (5'(s) < row_fill[head]) ? head_row[s] : 32'd0;
    end
  end

  // Document events
  logic document_taken;

  assign document_taken = row_ready & row_end[head];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      document_done  <= 1'b0;
      document_error <= 1'b0;
      error_code     <= '0;
      error_offset   <= '0;
    end else begin
      document_done  <= document_taken;
      document_error <= document_taken & row_error[head];
      error_code     <= document_taken ? row_error_code[head] : '0;
      error_offset   <= document_taken ? row_error_offset[head] : '0;
    end
  end

endmodule
