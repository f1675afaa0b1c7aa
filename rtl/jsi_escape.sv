// ------------------------------------------------------------------
// jsi_escape.sv  Backslash runs and in-string quote parity
// ------------------------------------------------------------------

module jsi_escape (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic         front_enable,

  input  logic         class_valid,
  input  logic [511:0] class_data,
  input  logic         class_last,
  input  logic [6:0]   class_count,
  input  logic         class_format,
  input  logic [63:0]  class_quote,
  input  logic [63:0]  class_backslash,
  input  logic [63:0]  class_whitespace,
  input  logic [63:0]  class_operator,
  input  logic [63:0]  class_control,
  input  logic [63:0]  class_non_ascii,

  output logic         escape_valid,
  output logic [511:0] escape_data,
  output logic         escape_last,
  output logic [6:0]   escape_count,
  output logic         escape_format,
  output logic [63:0]  escape_backslash,
  output logic [63:0]  escape_whitespace,
  output logic [63:0]  escape_operator,
  output logic [63:0]  escape_control,
  output logic [63:0]  escape_non_ascii,
  output logic [64:0]  escape_escaped,
  output logic [64:0]  escape_quote_parity,
  output logic         escape_string_carry
);

  logic         stage_clk;

  // Keep each scan level, or synthesis folds the prefix scans into serial
  // chains that miss the clock
  (* keep *) logic [63:0]  after_zero [0:6];
  (* keep *) logic [63:0]  after_one  [0:6];
  logic [63:0]  run_from_start [0:6];
  logic [64:0]  escaped_zero;
  logic [64:0]  reach;
  logic         quote_after_run;

  logic         run_valid;
  logic [511:0] run_data;
  logic         run_last;
  logic [6:0]   run_count;
  logic         run_format;
  logic [63:0]  run_unescaped_quote;
  logic [63:0]  run_backslash;
  logic [63:0]  run_whitespace;
  logic [63:0]  run_operator;
  logic [63:0]  run_control;
  logic [63:0]  run_non_ascii;
  logic [64:0]  run_escaped;
  logic [64:0]  run_reach;
  logic         run_quote_after_run;

  (* keep *) logic [63:0]  parity_scan [0:6];
  logic [64:0]  parity_zero;
  logic [64:0]  escaped;
  logic [64:0]  quote_parity;
  logic         escape_carry;
  logic         string_carry;

  // The gate opens during reset so that the valid and carry flops see it
  jsi_clock_gate u_gate (
    .clk         (clk),
    .enable      (front_enable || core_reset),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // ----------------------------------------------------------------
  // Backslash runs for both incoming carries
  // ----------------------------------------------------------------

  // Each lane maps the escape state before it to the state after it, as a
  // pair of values for an incoming 0 and 1. A Kogge-Stone scan composes the
  // pairs, so lane i ends with the state after byte i for both carries.
  always_comb begin
    after_zero[0] = class_backslash;
    after_one[0]  = '0;
    for (int k = 0; k < 6; k++) begin
      for (int i = 0; i < 64; i++) begin
        if (i >= (1 << k)) begin
          after_zero[k+1][i] = after_zero[k][i - (1 << k)] ? after_one[k][i] : after_zero[k][i];
          after_one[k+1][i]  = after_one[k][i - (1 << k)] ? after_one[k][i] : after_zero[k][i];
        end else begin
          after_zero[k+1][i] = after_zero[k][i];
          after_one[k+1][i]  = after_one[k][i];
        end
      end
    end
  end

  assign escaped_zero = {after_zero[6], 1'b0};

  // Lanes reached by a backslash run from byte 0
  always_comb begin
    run_from_start[0] = class_backslash;
    for (int k = 0; k < 6; k++) begin
      for (int i = 0; i < 64; i++) begin
        if (i >= (1 << k)) begin
          run_from_start[k+1][i] = run_from_start[k][i] && run_from_start[k][i - (1 << k)];
        end else begin
          run_from_start[k+1][i] = run_from_start[k][i];
        end
      end
    end
  end

  assign reach = {run_from_start[6], 1'b1};

  // A carry of 1 flips the escape of every reached lane. The only quote that
  // changes with it is the first byte after the leading run.
  assign quote_after_run = |(class_quote & reach[63:0]);

  always_ff @(posedge stage_clk) begin
    if (core_reset) begin
      run_valid <= 1'b0;
    end else begin
      run_valid <= class_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    run_data            <= class_data;
    run_last            <= class_last;
    run_count           <= class_count;
    run_format          <= class_format;
    run_unescaped_quote <= class_quote & ~escaped_zero[63:0];
    run_backslash       <= class_backslash;
    run_whitespace      <= class_whitespace;
    run_operator        <= class_operator;
    run_control         <= class_control;
    run_non_ascii       <= class_non_ascii;
    run_escaped         <= escaped_zero;
    run_reach           <= reach;
    run_quote_after_run <= quote_after_run;
  end

  // ----------------------------------------------------------------
  // Quote parity
  // ----------------------------------------------------------------

  always_comb begin
    parity_scan[0] = run_unescaped_quote;
    for (int k = 0; k < 6; k++) begin
      for (int i = 0; i < 64; i++) begin
        if (i >= (1 << k)) begin
          parity_scan[k+1][i] = parity_scan[k][i] ^ parity_scan[k][i - (1 << k)];
        end else begin
          parity_scan[k+1][i] = parity_scan[k][i];
        end
      end
    end
  end

  assign parity_zero = {parity_scan[6], 1'b0};

  // ----------------------------------------------------------------
  // Carry select
  // ----------------------------------------------------------------

  always_comb begin
    for (int i = 0; i <= 64; i++) begin
      escaped[i]      = run_escaped[i] ^ (escape_carry && run_reach[i]);
      quote_parity[i] = parity_zero[i] ^ (escape_carry && run_quote_after_run && !run_reach[i]);
    end
  end

  always_ff @(posedge stage_clk) begin
    if (core_reset) begin
      escape_valid <= 1'b0;
      escape_carry <= 1'b0;
      string_carry <= 1'b0;
    end else begin
      escape_valid <= run_valid;
      if (run_valid) begin
        escape_carry <= !run_last && escaped[64];
        string_carry <= !run_last && (string_carry ^ quote_parity[64]);
      end
    end
  end

  always_ff @(posedge stage_clk) begin
    escape_data         <= run_data;
    escape_last         <= run_last;
    escape_count        <= run_count;
    escape_format       <= run_format;
    escape_backslash    <= run_backslash;
    escape_whitespace   <= run_whitespace;
    escape_operator     <= run_operator;
    escape_control      <= run_control;
    escape_non_ascii    <= run_non_ascii;
    escape_escaped      <= escaped;
    escape_quote_parity <= quote_parity;
    escape_string_carry <= string_carry;
  end

endmodule
