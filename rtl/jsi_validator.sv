// ------------------------------------------------------------------
// jsi_validator.sv  Front error checks and operator mask
// ------------------------------------------------------------------

module jsi_validator
  import jsi_pkg::*;
(
  input  logic         clk,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic         front_enable,
  input  logic [23:0]  max_length,

  input  logic         escape_valid,
  input  logic [511:0] escape_data,
  input  logic         escape_last,
  input  logic [6:0]   escape_count,
  input  logic         escape_format,
  input  logic [63:0]  escape_backslash,
  input  logic [63:0]  escape_whitespace,
  input  logic [63:0]  escape_operator,
  input  logic [63:0]  escape_control,
  input  logic [63:0]  escape_non_ascii,
  input  logic [64:0]  escape_escaped,
  input  logic [64:0]  escape_quote_parity,
  input  logic         escape_string_carry,

  output logic         word_valid,
  output logic [511:0] word_data,
  output logic [63:0]  word_mask,
  output logic [23:0]  word_base,
  output logic         word_last,
  output logic         word_error,
  output logic [4:0]   word_error_code,
  output logic [6:0]   word_error_position
);

  logic              stage_clk;

  logic [63:0]       lane_valid;
  logic [64:0]       in_string;
  logic [63:0]       lead_two;
  logic [63:0]       lead_three;
  logic [63:0]       lead_four;
  logic [63:0]       lead_e0;
  logic [63:0]       lead_ed;
  logic [63:0]       lead_f0;
  logic [63:0]       lead_f4;
  logic [63:0]       continuation;
  logic [63:0]       escape_char;
  logic [63:0]       hex_digit;
  logic [63:0]       u_start;

  logic              previous_lead_two;
  logic [1:0]        previous_lead_three;
  logic [2:0]        previous_lead_four;
  logic              previous_e0;
  logic              previous_ed;
  logic              previous_f0;
  logic              previous_f4;
  logic [3:0]        previous_u_start;

  logic [64:0]       lead_two_before;
  logic [65:0]       lead_three_before;
  logic [66:0]       lead_four_before;
  logic [64:0]       e0_before;
  logic [64:0]       ed_before;
  logic [64:0]       f0_before;
  logic [64:0]       f4_before;
  logic [67:0]       u_start_before;
  logic [64:0]       expected;
  logic [64:0]       hex_needed;
  logic [63:0]       continuation_ok;

  logic              document_start;
  logic [23:0]       remaining;
  logic [23:0]       limit;
  logic [63:0]       length_hit;

  logic [63:0]       lane_error;
  logic [63:0][3:0]  lane_code;
  logic [63:0]       operator_mask;
  logic              end_expected;
  logic              end_in_string;
  logic              end_escape;
  logic              end_error;
  logic [4:0]        end_code;

  logic              check_valid;
  logic [511:0]      check_data;
  logic              check_last;
  logic [6:0]        check_count;
  logic              check_format;
  logic [63:0]       check_lane_error;
  logic [63:0][3:0]  check_lane_code;
  logic [63:0]       check_operator;
  logic              check_end_error;
  logic [4:0]        check_end_code;

  logic [63:0]       seen_scan [0:6];
  logic [63:0]       seen;
  logic [63:0]       first_error;
  logic              any_lane_error;
  logic [3:0]        first_code;
  logic [5:0]        first_position;
  logic              document_error;
  logic              error_here;
  logic [23:0]       next_base;

  // The gate opens during reset so that the control flops see it
  jsi_clock_gate u_gate (
    .clk         (clk),
    .enable      (front_enable || core_reset),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // ----------------------------------------------------------------
  // Byte predicates
  // ----------------------------------------------------------------

  function automatic logic is_escape_char(input logic [7:0] value);
    return (value == 8'h22) || (value == 8'h5C) || (value == 8'h2F) || (value == 8'h62)
        || (value == 8'h66) || (value == 8'h6E) || (value == 8'h72) || (value == 8'h74)
        || (value == 8'h75);
  endfunction

  function automatic logic is_hex_digit(input logic [7:0] value);
    return ((value >= 8'h30) && (value <= 8'h39))
        || ((value >= 8'h41) && (value <= 8'h46))
        || ((value >= 8'h61) && (value <= 8'h66));
  endfunction

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      lane_valid[i]   = !escape_format && (7'(i) < escape_count);
      lead_two[i]     = (escape_data[8*i +: 8] >= 8'hC2) && (escape_data[8*i +: 8] <= 8'hF4);
      lead_three[i]   = (escape_data[8*i +: 8] >= 8'hE0) && (escape_data[8*i +: 8] <= 8'hF4);
      lead_four[i]    = (escape_data[8*i +: 8] >= 8'hF0) && (escape_data[8*i +: 8] <= 8'hF4);
      lead_e0[i]      = escape_data[8*i +: 8] == 8'hE0;
      lead_ed[i]      = escape_data[8*i +: 8] == 8'hED;
      lead_f0[i]      = escape_data[8*i +: 8] == 8'hF0;
      lead_f4[i]      = escape_data[8*i +: 8] == 8'hF4;
      continuation[i] = escape_data[8*i+6 +: 2] == 2'b10;
      escape_char[i]  = is_escape_char(escape_data[8*i +: 8]);
      hex_digit[i]    = is_hex_digit(escape_data[8*i +: 8]);
      u_start[i]      = escape_escaped[i] && (escape_data[8*i +: 8] == 8'h75);
    end
  end

  always_comb begin
    for (int i = 0; i <= 64; i++) begin
      in_string[i] = escape_string_carry ^ escape_quote_parity[i];
    end
  end

  // ----------------------------------------------------------------
  // UTF-8 and unicode escapes across words
  // ----------------------------------------------------------------

  // Bit i of each vector looks back from lane i, with the lanes before
  // byte 0 taken from the end of the previous word
  assign lead_two_before   = {lead_two, previous_lead_two};
  assign lead_three_before = {lead_three, previous_lead_three};
  assign lead_four_before  = {lead_four, previous_lead_four};
  assign e0_before         = {lead_e0, previous_e0};
  assign ed_before         = {lead_ed, previous_ed};
  assign f0_before         = {lead_f0, previous_f0};
  assign f4_before         = {lead_f4, previous_f4};
  assign u_start_before    = {u_start, previous_u_start};

  always_comb begin
    for (int i = 0; i <= 64; i++) begin
      expected[i]   = lead_two_before[i] || lead_three_before[i] || lead_four_before[i];
      hex_needed[i] = u_start_before[i] || u_start_before[i+1] || u_start_before[i+2] || u_start_before[i+3];
    end
  end

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      continuation_ok[i] = continuation[i]
                        && !(e0_before[i] && !escape_data[8*i+5])
                        && !(ed_before[i] && escape_data[8*i+5])
                        && !(f0_before[i] && !escape_data[8*i+5] && !escape_data[8*i+4])
                        && !(f4_before[i] && (escape_data[8*i+5] || escape_data[8*i+4]));
    end
  end

  // ----------------------------------------------------------------
  // Document length
  // ----------------------------------------------------------------

  assign limit = document_start ? max_length : remaining;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      length_hit[i] = (limit[23:6] == 18'd0) && (limit[5:0] == 6'(i));
    end
  end

  // ----------------------------------------------------------------
  // Lane errors
  // ----------------------------------------------------------------

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      lane_code[i] = 4'd0;
      if (!in_string[i] && escape_control[i] && !escape_whitespace[i]) begin
        lane_code[i] = 4'(ERROR_CONTROL_OUTSIDE);
      end
      if (!in_string[i] && escape_backslash[i]) begin
        lane_code[i] = 4'(ERROR_BACKSLASH_OUTSIDE);
      end
      if (in_string[i] && escape_control[i]) begin
        lane_code[i] = 4'(ERROR_CONTROL_IN_STRING);
      end
      if (hex_needed[i] && !hex_digit[i]) begin
        lane_code[i] = 4'(ERROR_UNICODE);
      end
      if (escape_escaped[i] && !escape_char[i]) begin
        lane_code[i] = 4'(ERROR_ESCAPE);
      end
      if (expected[i] ? !continuation_ok[i] : (escape_non_ascii[i] && !lead_two[i])) begin
        lane_code[i] = 4'(ERROR_UTF8);
      end
      if (length_hit[i]) begin
        lane_code[i] = 4'(ERROR_LENGTH);
      end
      lane_error[i]    = lane_valid[i] && (lane_code[i] != 4'd0);
      operator_mask[i] = lane_valid[i] && escape_operator[i] && !in_string[i];
    end
  end

  // ----------------------------------------------------------------
  // Document end
  // ----------------------------------------------------------------

  assign end_expected  = expected[escape_count];
  assign end_in_string = in_string[escape_count];
  assign end_escape    = escape_escaped[escape_count] || hex_needed[escape_count];
  assign end_error     = escape_last && !escape_format && (end_expected || end_in_string);

  always_comb begin
    if (end_expected) begin
      end_code = ERROR_UTF8_TRUNCATED;
    end else if (end_escape) begin
      end_code = ERROR_OPEN_ESCAPE;
    end else begin
      end_code = ERROR_OPEN_STRING;
    end
  end

  // ----------------------------------------------------------------
  // Check stage registers
  // ----------------------------------------------------------------

  always_ff @(posedge stage_clk) begin
    if (core_reset) begin
      check_valid         <= 1'b0;
      document_start      <= 1'b1;
      previous_lead_two   <= 1'b0;
      previous_lead_three <= '0;
      previous_lead_four  <= '0;
      previous_e0         <= 1'b0;
      previous_ed         <= 1'b0;
      previous_f0         <= 1'b0;
      previous_f4         <= 1'b0;
      previous_u_start    <= '0;
    end else begin
      check_valid <= escape_valid;
      if (escape_valid) begin
        document_start      <= escape_last;
        previous_lead_two   <= !escape_last && lead_two[63];
        previous_lead_three <= escape_last ? 2'b00 : lead_three[63:62];
        previous_lead_four  <= escape_last ? 3'b000 : lead_four[63:61];
        previous_e0         <= !escape_last && lead_e0[63];
        previous_ed         <= !escape_last && lead_ed[63];
        previous_f0         <= !escape_last && lead_f0[63];
        previous_f4         <= !escape_last && lead_f4[63];
        previous_u_start    <= escape_last ? 4'b0000 : u_start[63:60];
      end
    end
  end

  // The remainder wraps below zero after a LENGTH error, which is harmless
  // because the rest of the document is dropped
  always_ff @(posedge stage_clk) begin
    if (escape_valid) begin
      remaining <= limit - 24'd64;
    end
  end

  always_ff @(posedge stage_clk) begin
    check_data       <= escape_data;
    check_last       <= escape_last;
    check_count      <= escape_count;
    check_format     <= escape_format;
    check_lane_error <= lane_error;
    check_lane_code  <= lane_code;
    check_operator   <= operator_mask;
    check_end_error  <= end_error;
    check_end_code   <= end_code;
  end

  // ----------------------------------------------------------------
  // First error in the word
  // ----------------------------------------------------------------

  always_comb begin
    seen_scan[0] = check_lane_error;
    for (int k = 0; k < 6; k++) begin
      for (int i = 0; i < 64; i++) begin
        if (i >= (1 << k)) begin
          seen_scan[k+1][i] = seen_scan[k][i] || seen_scan[k][i - (1 << k)];
        end else begin
          seen_scan[k+1][i] = seen_scan[k][i];
        end
      end
    end
  end

  assign seen           = seen_scan[6];
  assign any_lane_error = seen[63];
  assign first_error    = check_lane_error & ~{seen[62:0], 1'b0};

  always_comb begin
    first_code     = '0;
    first_position = '0;
    for (int i = 0; i < 64; i++) begin
      if (first_error[i]) begin
        first_code     = first_code | check_lane_code[i];
        first_position = first_position | 6'(i);
      end
    end
  end

  assign error_here = !document_error && (check_format || any_lane_error || check_end_error);

  // ----------------------------------------------------------------
  // Output registers
  // ----------------------------------------------------------------

  always_ff @(posedge stage_clk) begin
    if (core_reset) begin
      word_valid     <= 1'b0;
      word_last      <= 1'b0;
      word_error     <= 1'b0;
      document_error <= 1'b0;
      next_base      <= '0;
    end else begin
      word_valid <= check_valid;
      word_last  <= check_last;
      word_error <= check_valid && error_here;
      if (check_valid) begin
        document_error <= !check_last && (document_error || error_here);
        next_base      <= check_last ? 24'd0 : next_base + 24'd64;
      end
    end
  end

  always_ff @(posedge stage_clk) begin
    word_data <= check_data;
    word_base <= next_base;
    if (document_error || check_format) begin
      word_mask <= '0;
    end else begin
      word_mask <= check_operator & ~seen;
    end
    if (check_format) begin
      word_error_code     <= ERROR_FORMAT;
      word_error_position <= 7'd0;
    end else if (any_lane_error) begin
      word_error_code     <= {1'b0, first_code};
      word_error_position <= {1'b0, first_position};
    end else begin
      word_error_code     <= check_end_code;
      word_error_position <= check_count;
    end
  end

endmodule
