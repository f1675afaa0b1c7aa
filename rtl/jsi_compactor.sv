// ------------------------------------------------------------------
// jsi_compactor.sv  Operator ranks and tape lane selection
// ------------------------------------------------------------------

module jsi_compactor
  import jsi_pkg::*;
#(
  parameter int TAPE_LANES = 16
) (
  input  logic                                clk,
  input  logic                                core_reset,
  input  logic                                scan_en,

  input  logic                                word_valid,
  input  logic [WORD_BITS-1:0]                word_data,
  input  logic [WORD_BYTES-1:0]               word_mask,
  input  logic [OFFSET_BITS-1:0]              word_base,
  input  logic                                word_last,
  input  logic                                word_error,
  input  logic [CODE_BITS-1:0]                word_error_code,
  input  logic [POSITION_BITS-1:0]            word_error_position,
  output logic                                front_enable,

  output logic                                pass_valid,
  input  logic                                pass_ready,
  output logic [TAPE_LANES-1:0][5:0]          pass_index,
  output logic [TAPE_LANES-1:0][2:0]          pass_code,
  output logic [4:0]                          pass_count,
  output logic [OFFSET_BITS-7:0]              pass_base,
  output logic                                pass_final,
  output logic                                pass_last,
  output logic                                pass_error,
  output logic [CODE_BITS-1:0]                pass_error_code,
  output logic [OFFSET_BITS-1:0]              pass_error_offset
);

  localparam int GROUPS      = 8;
  localparam int GROUP_BYTES = WORD_BYTES / GROUPS;
  localparam int BASE_BITS   = OFFSET_BITS - 6;

  // Operator offsets join word_base[23:6] to the byte index without an
  // adder. Every word that carries operators starts at a multiple of 64,
  // because only the last beat of a document may be short.

  // Operator code per byte: bit 2 bracket, bit 1 close or separator,
  // bit 0 array bracket or comma. Zero marks a byte without an entry.

  logic [WORD_BYTES-1:0][2:0] word_code;
  logic [OFFSET_BITS-1:0]     word_offset;
  logic [2:0]                 byte_code;

  always_comb begin
    for (int i = 0; i < WORD_BYTES; i++) begin
      byte_code[2] = word_mask[i] & word_data[8*i+6];
      byte_code[1] = word_mask[i] & (~word_data[8*i+6] | word_data[8*i+2]);
      byte_code[0] = word_mask[i] & (word_data[8*i+6] ? ~word_data[8*i+5] : ~word_data[8*i+4]);
      word_code[i] = byte_code;
    end
  end

  // Error entry offset, also the document length on a last word
  assign word_offset = word_base + OFFSET_BITS'(word_error_position);

  // ------------------------------------------------------------------
  // Stage control
  // ------------------------------------------------------------------

  logic                 skid_valid;
  logic                 c1_valid;
  logic                 c2_valid;
  logic                 c2_final;
  logic [6:0]           c2_remaining;

  logic                 c3_load;
  logic                 c2_emit;
  logic                 c2_step;
  logic                 c2_free;
  logic                 c2_take;
  logic                 c1_free;
  logic                 arriving;
  logic                 c1_load;
  logic                 skid_load;
  logic                 skid_valid_next;

  assign c2_final  = c2_remaining <= 7'(TAPE_LANES);
  assign c3_load   = ~pass_valid | pass_ready;
  assign c2_emit   = c2_valid & c3_load;
  assign c2_step   = c2_emit & ~c2_final;
  assign c2_free   = ~c2_valid | (c2_final & c3_load);
  assign c2_take   = c2_free & c1_valid;
  assign c1_free   = ~c1_valid | c2_free;
  assign arriving  = front_enable & word_valid;
  assign c1_load   = c1_free & (skid_valid | arriving);
  assign skid_load = arriving & ~c1_free;

  assign skid_valid_next = skid_valid ? ~c1_free : skid_load;

  // The front may only advance while the skid register is free, so a
  // word taken while stage 1 holds always finds room.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      front_enable <= 1'b0;
      skid_valid   <= 1'b0;
      c1_valid     <= 1'b0;
      c2_valid     <= 1'b0;
      pass_valid   <= 1'b0;
    end else begin
      front_enable <= ~skid_valid_next;
      skid_valid   <= skid_valid_next;
      if (c1_free) begin
        c1_valid <= skid_valid | arriving;
      end
      if (c2_free) begin
        c2_valid <= c1_valid;
      end
      if (c3_load) begin
        pass_valid <= c2_valid;
      end
    end
  end

  // ------------------------------------------------------------------
  // Skid register
  // ------------------------------------------------------------------

  logic                       skid_clk;
  logic [WORD_BYTES-1:0][2:0] skid_code;
  logic [BASE_BITS-1:0]       skid_base;
  logic [OFFSET_BITS-1:0]     skid_offset;
  logic                       skid_last;
  logic                       skid_error;
  logic [CODE_BITS-1:0]       skid_error_code;

  jsi_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_code       <= word_code;
    skid_base       <= word_base[OFFSET_BITS-1:6];
    skid_offset     <= word_offset;
    skid_last       <= word_last;
    skid_error      <= word_error;
    skid_error_code <= word_error_code;
  end

  // ------------------------------------------------------------------
  // Stage 1: ranks inside each group of eight bytes
  // ------------------------------------------------------------------

  logic [WORD_BYTES-1:0][2:0] in_code;
  logic [WORD_BYTES-1:0]      in_mask;
  logic [WORD_BYTES-1:0][2:0] in_rank;
  logic [GROUPS-1:0][3:0]     in_group_count;
  logic [2:0]                 in_byte_code;

  assign in_code = skid_valid ? skid_code : word_code;

  always_comb begin
    for (int i = 0; i < WORD_BYTES; i++) begin
      in_byte_code = in_code[i];
      in_mask[i]   = in_byte_code[2] | in_byte_code[1];
    end
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int b = 0; b < GROUP_BYTES; b++) begin
        in_rank[g*GROUP_BYTES+b] = '0;
        for (int a = 0; a < b; a++) begin
          in_rank[g*GROUP_BYTES+b] = in_rank[g*GROUP_BYTES+b] + 3'(in_mask[g*GROUP_BYTES+a]);
        end
      end
      in_group_count[g] = 4'(in_rank[g*GROUP_BYTES+GROUP_BYTES-1]) + 4'(in_mask[g*GROUP_BYTES+GROUP_BYTES-1]);
    end
  end

  logic                       c1_clk;
  logic [WORD_BYTES-1:0][2:0] c1_code;
  logic [WORD_BYTES-1:0][2:0] c1_rank;
  logic [GROUPS-1:0][3:0]     c1_group_count;
  logic [BASE_BITS-1:0]       c1_base;
  logic [OFFSET_BITS-1:0]     c1_offset;
  logic                       c1_last;
  logic                       c1_error;
  logic [CODE_BITS-1:0]       c1_error_code;

  jsi_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (c1_load),
    .test_enable (scan_en),
    .gated_clk   (c1_clk)
  );

  always_ff @(posedge c1_clk) begin
    c1_code        <= in_code;
    c1_rank        <= in_rank;
    c1_group_count <= in_group_count;
    c1_base        <= skid_valid ? skid_base : word_base[OFFSET_BITS-1:6];
    c1_offset      <= skid_valid ? skid_offset : word_offset;
    c1_last        <= skid_valid ? skid_last : word_last;
    c1_error       <= skid_valid ? skid_error : word_error;
    c1_error_code  <= skid_valid ? skid_error_code : word_error_code;
  end

  // ------------------------------------------------------------------
  // Stage 2: group offsets, one pass per TAPE_LANES operators
  // ------------------------------------------------------------------

  // Kogge-Stone sum over the eight group counts
  logic [6:0]                  group_sum [4][GROUPS];
  logic [GROUPS-1:0][6:0]      group_prefix;
  logic [6:0]                  word_total;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_sum[0][g] = 7'(c1_group_count[g]);
    end
    for (int s = 0; s < 3; s++) begin
      for (int g = 0; g < GROUPS; g++) begin
        if (g >= (1 << s)) begin
          group_sum[s+1][g] = group_sum[s][g] + group_sum[s][g-(1<<s)];
        end else begin
          group_sum[s+1][g] = group_sum[s][g];
        end
      end
    end
    group_prefix[0] = '0;
    for (int g = 1; g < GROUPS; g++) begin
      group_prefix[g] = group_sum[3][g-1];
    end
    word_total = group_sum[3][GROUPS-1];
  end

  logic                       c2_word_clk;
  logic                       c2_pass_clk;
  logic [WORD_BYTES-1:0][2:0] c2_code;
  logic [WORD_BYTES-1:0][2:0] c2_rank;
  logic [GROUPS-1:0][6:0]     c2_group_offset;
  logic [BASE_BITS-1:0]       c2_base;
  logic [OFFSET_BITS-1:0]     c2_offset;
  logic                       c2_last;
  logic                       c2_error;
  logic [CODE_BITS-1:0]       c2_error_code;

  jsi_clock_gate u_stage2_word_gate (
    .clk         (clk),
    .enable      (c2_take),
    .test_enable (scan_en),
    .gated_clk   (c2_word_clk)
  );

  jsi_clock_gate u_stage2_pass_gate (
    .clk         (clk),
    .enable      (c2_take | c2_step),
    .test_enable (scan_en),
    .gated_clk   (c2_pass_clk)
  );

  always_ff @(posedge c2_word_clk) begin
    c2_code       <= c1_code;
    c2_rank       <= c1_rank;
    c2_base       <= c1_base;
    c2_offset     <= c1_offset;
    c2_last       <= c1_last;
    c2_error      <= c1_error;
    c2_error_code <= c1_error_code;
  end

  // Group offsets are ranks relative to the current pass and go negative
  // for operators that earlier passes have already taken.
  always_ff @(posedge c2_pass_clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      c2_group_offset[g] <= c2_take ? group_prefix[g] : c2_group_offset[g] - 7'(TAPE_LANES);
    end
    c2_remaining <= c2_take ? word_total : c2_remaining - 7'(TAPE_LANES);
  end

  // ------------------------------------------------------------------
  // Stage 3: lane select
  // ------------------------------------------------------------------

  logic [WORD_BYTES-1:0][6:0]        relative;
  logic [TAPE_LANES-1:0][5:0]        slot_index;
  logic [TAPE_LANES-1:0][2:0]        slot_code;
  logic [2:0]                        select_code;

  always_comb begin
    for (int i = 0; i < WORD_BYTES; i++) begin
      relative[i] = c2_group_offset[i/GROUP_BYTES] + 7'(c2_rank[i]);
    end
  end

  // Lane k can only hold a byte at or above position k
  always_comb begin
    for (int k = 0; k < TAPE_LANES; k++) begin
      slot_index[k] = '0;
      slot_code[k]  = '0;
      for (int i = k; i < WORD_BYTES; i++) begin
        select_code = c2_code[i];
        if ((select_code[2] | select_code[1]) && relative[i] == 7'(k)) begin
          slot_index[k] = slot_index[k] | 6'(i);
          slot_code[k]  = slot_code[k] | select_code;
        end
      end
    end
  end

  logic c3_clk;

  jsi_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (c2_emit),
    .test_enable (scan_en),
    .gated_clk   (c3_clk)
  );

  always_ff @(posedge c3_clk) begin
    pass_index        <= slot_index;
    pass_code         <= slot_code;
    pass_count        <= c2_final ? c2_remaining[4:0] : 5'(TAPE_LANES);
    pass_base         <= c2_base;
    pass_final        <= c2_final;
    pass_last         <= c2_last;
    pass_error        <= c2_error & c2_final;
    pass_error_code   <= c2_error_code;
    pass_error_offset <= c2_offset;
  end

endmodule
