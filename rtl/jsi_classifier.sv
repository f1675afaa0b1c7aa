// ------------------------------------------------------------------
// jsi_classifier.sv  Byte class bits for each word
// ------------------------------------------------------------------

module jsi_classifier (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic         front_enable,

  input  logic         buffer_valid,
  input  logic [511:0] buffer_data,
  input  logic         buffer_last,
  input  logic [6:0]   buffer_count,
  input  logic         buffer_format,

  output logic         class_valid,
  output logic [511:0] class_data,
  output logic         class_last,
  output logic [6:0]   class_count,
  output logic         class_format,
  output logic [63:0]  class_quote,
  output logic [63:0]  class_backslash,
  output logic [63:0]  class_whitespace,
  output logic [63:0]  class_operator,
  output logic [63:0]  class_control,
  output logic [63:0]  class_non_ascii
);

  logic        stage_clk;
  logic [63:0] quote;
  logic [63:0] backslash;
  logic [63:0] whitespace;
  logic [63:0] operator;
  logic [63:0] control;
  logic [63:0] non_ascii;

  // The gate opens during reset so that the valid flop sees it
  jsi_clock_gate u_gate (
    .clk         (clk),
    .enable      (front_enable || core_reset),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // ----------------------------------------------------------------
  // Byte classes
  // ----------------------------------------------------------------

  function automatic logic is_whitespace(input logic [7:0] value);
    return (value == 8'h20) || (value == 8'h09) || (value == 8'h0A) || (value == 8'h0D);
  endfunction

  function automatic logic is_operator(input logic [7:0] value);
    return (value == 8'h7B) || (value == 8'h7D) || (value == 8'h5B) || (value == 8'h5D)
        || (value == 8'h3A) || (value == 8'h2C);
  endfunction

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      quote[i]      = buffer_data[8*i +: 8] == 8'h22;
      backslash[i]  = buffer_data[8*i +: 8] == 8'h5C;
      whitespace[i] = is_whitespace(buffer_data[8*i +: 8]);
      operator[i]   = is_operator(buffer_data[8*i +: 8]);
      control[i]    = buffer_data[8*i+5 +: 3] == 3'b000;
      non_ascii[i]  = buffer_data[8*i+7];
    end
  end

  // ----------------------------------------------------------------
  // Stage register
  // ----------------------------------------------------------------

  always_ff @(posedge stage_clk) begin
    if (core_reset) begin
      class_valid <= 1'b0;
    end else begin
      class_valid <= buffer_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    class_data       <= buffer_data;
    class_last       <= buffer_last;
    class_count      <= buffer_count;
    class_format     <= buffer_format;
    class_quote      <= quote;
    class_backslash  <= backslash;
    class_whitespace <= whitespace;
    class_operator   <= operator;
    class_control    <= control;
    class_non_ascii  <= non_ascii;
  end

endmodule
