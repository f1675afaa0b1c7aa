// ------------------------------------------------------------------
// jsi_input_stage.sv  Input beat register and tkeep check
// ------------------------------------------------------------------

module jsi_input_stage (
  input  logic         clk,
  input  logic         core_port_reset,
  input  logic         core_reset,

  input  logic [511:0] s_axis_tdata,
  input  logic [63:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  input  logic         buffer_room,
  output logic         stage_valid,
  output logic [511:0] stage_data,
  output logic         stage_last,
  output logic [6:0]   stage_count,
  output logic         stage_format
);

  logic [63:0] stage_keep;
  logic        keep_gap;
  logic [64:0] keep_edge;

  // ----------------------------------------------------------------
  // Port registers
  // ----------------------------------------------------------------

  // The beat is taken on every edge, and stage_valid says whether it was accepted
  always_ff @(posedge clk) begin
    stage_data <= s_axis_tdata;
    stage_keep <= s_axis_tkeep;
    stage_last <= s_axis_tlast;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= s_axis_tvalid && s_axis_tready;
    end
  end

  always_ff @(posedge clk) begin
    if (core_port_reset || core_reset) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= buffer_room;
    end
  end

  // ----------------------------------------------------------------
  // Keep check and byte count
  // ----------------------------------------------------------------

  always_comb begin
    keep_gap = 1'b0;
    for (int i = 0; i < 63; i++) begin
      keep_gap = keep_gap | (!stage_keep[i] && stage_keep[i+1]);
    end
  end

  assign stage_format = keep_gap || (!stage_last && !(&stage_keep));

  // One-hot position of the first cleared keep bit
  always_comb begin
    keep_edge[0]  = !stage_keep[0];
    keep_edge[64] = stage_keep[63];
    for (int i = 1; i < 64; i++) begin
      keep_edge[i] = stage_keep[i-1] && !stage_keep[i];
    end
  end

  always_comb begin
    stage_count = '0;
    for (int i = 0; i <= 64; i++) begin
      if (keep_edge[i]) begin
        stage_count = stage_count | 7'(i);
      end
    end
  end

endmodule
