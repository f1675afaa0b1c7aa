// ------------------------------------------------------------------
// jsi_depth_stack.sv  Bracket nesting check and tape entries
// ------------------------------------------------------------------

module jsi_depth_stack
  import jsi_pkg::*;
#(
  parameter int TAPE_LANES = 16
) (
  input  logic                                clk,
  input  logic                                core_reset,
  input  logic                                scan_en,

  input  logic                                pass_valid,
  output logic                                pass_ready,
  input  logic [TAPE_LANES-1:0][5:0]          pass_index,
  input  logic [TAPE_LANES-1:0][2:0]          pass_code,
  input  logic [4:0]                          pass_count,
  input  logic [OFFSET_BITS-7:0]              pass_base,
  input  logic                                pass_final,
  input  logic                                pass_last,
  input  logic                                pass_error,
  input  logic [CODE_BITS-1:0]                pass_error_code,
  input  logic [OFFSET_BITS-1:0]              pass_error_offset,

  output logic                                entry_valid,
  input  logic                                entry_ready,
  output logic [TAPE_LANES:0][31:0]           entry_data,
  output logic [4:0]                          entry_count,
  output logic                                entry_end,
  output logic                                entry_error,
  output logic [CODE_BITS-1:0]                entry_error_code,
  output logic [OFFSET_BITS-1:0]              entry_error_offset
);

  localparam int BASE_BITS    = OFFSET_BITS - 6;
  localparam int PREFIX_STEPS = $clog2(TAPE_LANES);

  // ------------------------------------------------------------------
  // Stage control
  // ------------------------------------------------------------------

  logic d1_valid;
  logic d2_load;
  logic d1_load;
  logic d1_consume;
  logic out_valid;

  assign d2_load    = ~entry_valid | entry_ready;
  assign d1_load    = ~d1_valid | d2_load;
  assign d1_consume = d1_valid & d2_load;
  assign pass_ready = d1_load;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      d1_valid    <= 1'b0;
      entry_valid <= 1'b0;
    end else begin
      if (d1_load) begin
        d1_valid <= pass_valid;
      end
      if (d2_load) begin
        entry_valid <= d1_valid & out_valid;
      end
    end
  end

  // ------------------------------------------------------------------
  // Stage 1: bracket levels by prefix sum over the lanes
  // ------------------------------------------------------------------

  logic [TAPE_LANES-1:0]       lane_open;
  logic [TAPE_LANES-1:0]       lane_close;
  logic [2:0]                  lane_code;
  logic [5:0]                  level_sum [PREFIX_STEPS+1][TAPE_LANES];
  logic [TAPE_LANES-1:0][5:0]  level;

  always_comb begin
    for (int j = 0; j < TAPE_LANES; j++) begin
      lane_code       = pass_code[j];
      lane_open[j]    = (5'(j) < pass_count) & lane_code[2] & ~lane_code[1];
      lane_close[j]   = (5'(j) < pass_count) & lane_code[2] & lane_code[1];
      level_sum[0][j] = lane_open[j] ? 6'd1 : (lane_close[j] ? 6'h3F : 6'd0);
    end
    for (int s = 0; s < PREFIX_STEPS; s++) begin
      for (int j = 0; j < TAPE_LANES; j++) begin
        if (j >= (1 << s)) begin
          level_sum[s+1][j] = level_sum[s][j] + level_sum[s][j-(1<<s)];
        end else begin
          level_sum[s+1][j] = level_sum[s][j];
        end
      end
    end
    for (int j = 0; j < TAPE_LANES; j++) begin
      level[j] = level_sum[PREFIX_STEPS][j];
    end
  end

  logic                              d1_clk;
  logic [TAPE_LANES-1:0][5:0]        d1_index;
  logic [TAPE_LANES-1:0][2:0]        d1_code;
  logic [TAPE_LANES-1:0][5:0]        d1_level;
  logic [4:0]                        d1_count;
  logic [BASE_BITS-1:0]              d1_base;
  logic                              d1_final;
  logic                              d1_last;
  logic                              d1_error;
  logic [CODE_BITS-1:0]              d1_error_code;
  logic [OFFSET_BITS-1:0]            d1_error_offset;

  jsi_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (d1_load & pass_valid),
    .test_enable (scan_en),
    .gated_clk   (d1_clk)
  );

  always_ff @(posedge d1_clk) begin
    d1_index        <= pass_index;
    d1_code         <= pass_code;
    d1_level        <= level;
    d1_count        <= pass_count;
    d1_base         <= pass_base;
    d1_final        <= pass_final;
    d1_last         <= pass_last;
    d1_error        <= pass_error;
    d1_error_code   <= pass_error_code;
    d1_error_offset <= pass_error_offset;
  end

  // ------------------------------------------------------------------
  // Stage 2: checks against the stack
  // ------------------------------------------------------------------

  // The stack is kept with its top at bit 0. An old entry t below the
  // top has relative level -t, the same measure as d1_level.
  logic [6:0]                    depth;
  logic [STACK_LEVELS-1:0]       stack;
  logic                          closed;

  logic [TAPE_LANES-1:0]         valid;
  logic [TAPE_LANES-1:0]         open;
  logic [TAPE_LANES-1:0]         close;
  logic [TAPE_LANES-1:0]         flavor;
  logic [TAPE_LANES-1:0][5:0]    entry_level;
  logic [2:0]                    code;
  logic [5:0]                    total;
  logic [7:0]                    final_depth;

  always_comb begin
    for (int j = 0; j < TAPE_LANES; j++) begin
      valid[j]  = 5'(j) < d1_count;
      code      = d1_code[j];
      open[j]   = valid[j] & code[2] & ~code[1];
      close[j]  = valid[j] & code[2] & code[1];
      flavor[j] = code[0];
      entry_level[j] = (j == 0) ? 6'd0 : d1_level[j-1];
    end
    total       = d1_level[TAPE_LANES-1];
    final_depth = 8'(depth) + {{2{total[5]}}, total};
  end

  // Depth limits
  logic [TAPE_LANES-1:0] overflow;
  logic [TAPE_LANES-1:0] underflow;
  logic [7:0]            lane_depth;
  logic [5:0]            lane_level;

  always_comb begin
    for (int j = 0; j < TAPE_LANES; j++) begin
      lane_level   = entry_level[j];
      lane_depth   = 8'(depth) + {{2{lane_level[5]}}, lane_level};
      overflow[j]  = open[j] & (lane_depth == 8'(STACK_LEVELS));
      underflow[j] = close[j] & (lane_depth == 8'd0);
    end
  end

  // Matching bracket: the latest open lane at the same level, else the stack
  logic [TAPE_LANES-1:0]       mismatch;
  logic [TAPE_LANES-1:0]       expected;
  logic [TAPE_LANES-1:0]       found;
  logic [5:0]                  stack_position;

  always_comb begin
    for (int j = 0; j < TAPE_LANES; j++) begin
      stack_position = 6'd0 - entry_level[j];
      expected[j]    = stack[stack_position];
      found[j]       = 1'b0;
      for (int i = j - 1; i >= 0; i--) begin
        if (!found[j] && open[i] && d1_level[i] == entry_level[j]) begin
          found[j]    = 1'b1;
          expected[j] = flavor[i];
        end
      end
      mismatch[j] = close[j] & ~underflow[j] & (expected[j] != flavor[j]);
    end
  end

  // First error
  logic [TAPE_LANES-1:0]         lane_error;
  logic [TAPE_LANES-1:0]         first_error;
  logic [TAPE_LANES-1:0][4:0]    bracket_code;
  logic                          bracket_error;
  logic [4:0]                    error_lane;
  logic                          seen;

  always_comb begin
    seen       = 1'b0;
    error_lane = '0;
    for (int j = 0; j < TAPE_LANES; j++) begin
      lane_error[j]   = overflow[j] | underflow[j] | mismatch[j];
      first_error[j]  = lane_error[j] & ~seen;
      seen            = seen | lane_error[j];
      error_lane      = error_lane | ({5{first_error[j]}} & 5'(j));
      bracket_code[j] = open[j] ? ERROR_DEPTH_OVERFLOW : (underflow[j] ? ERROR_UNDERFLOW : ERROR_MISMATCH);
    end
    bracket_error = seen;
  end

  // Error at the end of the pass: front error or brackets left open
  logic                   tail_error;
  logic [CODE_BITS-1:0]   tail_code;
  logic                   document_end;
  logic [4:0]             out_count;

  assign tail_error   = d1_final & ~bracket_error & (d1_error | (d1_last & final_depth != 8'd0));
  assign tail_code    = d1_error ? d1_error_code : ERROR_OPEN_BRACKETS;
  assign document_end = bracket_error | tail_error | (d1_final & d1_last);
  assign out_count    = bracket_error ? error_lane + 5'd1 : d1_count + 5'(tail_error);

  // out_valid is formed from the stage 1 registers rather than from
  // out_count and document_end, because it enables u_stage2_gate, whose
  // copies at the tree's leaves are clocked about 105 ps ahead of d1_level.
  // A bracket error needs a valid lane and a tail error needs d1_final, so
  // the function is unchanged.
  assign out_valid    = ~closed & ((d1_count != 5'd0) | (d1_final & (d1_error | d1_last)));

  // Entries
  logic [TAPE_LANES:0][31:0]    lane_entry;
  logic [OFFSET_BITS-1:0]       bracket_offset;
  logic [7:0]                   operator_byte;
  logic [2:0]                   entry_code;

  always_comb begin
    bracket_offset = '0;
    for (int j = 0; j < TAPE_LANES; j++) begin
      entry_code = d1_code[j];
      if (entry_code[2]) begin
        operator_byte = {2'b01, ~flavor[j], 2'b11, entry_code[1], ~entry_code[1], 1'b1};
      end else begin
        operator_byte = flavor[j] ? 8'h2C : 8'h3A;
      end
      if (first_error[j]) begin
        lane_entry[j] = {d1_base, d1_index[j], 3'b000, bracket_code[j]};
      end else if (tail_error && 5'(j) == d1_count) begin
        lane_entry[j] = {d1_error_offset, 3'b000, tail_code};
      end else begin
        lane_entry[j] = {d1_base, d1_index[j], operator_byte};
      end
      bracket_offset = bracket_offset | ({OFFSET_BITS{first_error[j]}} & {d1_base, d1_index[j]});
    end
    lane_entry[TAPE_LANES] = {d1_error_offset, 3'b000, tail_code};
  end

  logic                  d2_clk;
  logic [CODE_BITS-1:0]  first_code;

  always_comb begin
    first_code = '0;
    for (int j = 0; j < TAPE_LANES; j++) begin
      first_code = first_code | ({CODE_BITS{first_error[j]}} & bracket_code[j]);
    end
  end

  jsi_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (d1_consume & out_valid),
    .test_enable (scan_en),
    .gated_clk   (d2_clk)
  );

  always_ff @(posedge d2_clk) begin
    entry_data         <= lane_entry;
    entry_count        <= out_count;
    entry_end          <= document_end;
    entry_error        <= bracket_error | tail_error;
    entry_error_code   <= bracket_error ? first_code : (tail_error ? tail_code : ERROR_NONE);
    entry_error_offset <= bracket_error ? bracket_offset : (tail_error ? d1_error_offset : '0);
  end

  // ------------------------------------------------------------------
  // Stack update
  // ------------------------------------------------------------------

  // An open lane survives the pass when it is the last open at its level,
  // and its place below the new top is the sum of the deltas after it.
  logic [TAPE_LANES-1:0]       survivor_found;
  logic [TAPE_LANES-1:0]       survivor_flavor;
  logic [TAPE_LANES-1:0][6:0]  survivor_place;
  logic [STACK_LEVELS-1:0]     shifted;
  logic [STACK_LEVELS-1:0]     next_stack;
  logic [5:0]                  open_level;

  always_comb begin
    for (int i = 0; i < TAPE_LANES; i++) begin
      open_level        = d1_level[i];
      survivor_place[i] = {total[5], total} - {open_level[5], open_level};
    end
    for (int k = 0; k < TAPE_LANES; k++) begin
      survivor_found[k]  = 1'b0;
      survivor_flavor[k] = 1'b0;
      for (int i = TAPE_LANES - 1; i >= 0; i--) begin
        if (!survivor_found[k] && open[i] && survivor_place[i] == 7'(k)) begin
          survivor_found[k]  = 1'b1;
          survivor_flavor[k] = flavor[i];
        end
      end
    end
    if (total[5]) begin
      shifted = stack >> (6'd0 - total);
    end else begin
      shifted = stack << total;
    end
    next_stack = shifted;
    for (int k = 0; k < TAPE_LANES; k++) begin
      if (survivor_found[k]) begin
        next_stack[k] = survivor_flavor[k];
      end
    end
  end

  // A document closed by an error drops its remaining passes up to its
  // last word, which clears the state for the next document.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      depth  <= '0;
      closed <= 1'b0;
    end else if (d1_consume) begin
      if (closed) begin
        if (d1_final && d1_last) begin
          closed <= 1'b0;
        end
      end else if (document_end) begin
        depth  <= '0;
        closed <= ~(d1_final & d1_last);
      end else begin
        depth <= final_depth[6:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (d1_consume && !closed && !document_end) begin
      stack <= next_stack;
    end
  end

endmodule
