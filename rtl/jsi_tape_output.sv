// ------------------------------------------------------------------
// jsi_tape_output.sv  Tape stream output register
// ------------------------------------------------------------------

module jsi_tape_output
  import jsi_pkg::*;
(
  input  logic                          clk,
  input  logic                          core_port_reset,
  input  logic                          core_reset,
  input  logic                          scan_en,

  input  logic                          beat_valid,
  output logic                          beat_ready,
  input  logic [ROW_ENTRIES*32-1:0]     beat_data,
  input  logic                          beat_last,

  output logic [ROW_ENTRIES*32-1:0]     m_axis_tdata,
  output logic [ROW_ENTRIES*4-1:0]      m_axis_tkeep,
  output logic                          m_axis_tlast,
  output logic                          m_axis_tvalid,
  input  logic                          m_axis_tready
);

  logic                   load;
  logic                   data_clk;
  logic [ROW_ENTRIES-1:0] lane_kept;
  logic [ROW_ENTRIES-1:0] keep;

  assign beat_ready = ~m_axis_tvalid | m_axis_tready;
  assign load       = beat_valid & beat_ready;

  // Kept lanes
  always_comb begin
    for (int i = 0; i < ROW_ENTRIES; i++) begin
      lane_kept[i]           = |beat_data[32*i +: 32];
      m_axis_tkeep[4*i +: 4] = {4{keep[i]}};
    end
  end

  always_ff @(posedge clk) begin
    if (core_port_reset) begin
      m_axis_tvalid <= 1'b0;
    end else if (load) begin
      m_axis_tvalid <= 1'b1;
    end else if (m_axis_tready) begin
      m_axis_tvalid <= 1'b0;
    end
  end

  // Kept lanes and last flag. load follows m_axis_tready, which arrives
  // late in the cycle, so the next value is formed for a ready and for a
  // stalled output, and m_axis_tready chooses between them last.
  logic [ROW_ENTRIES:0] next_ready;
  logic [ROW_ENTRIES:0] next_stall;
  logic [ROW_ENTRIES:0] next_kept;

  assign next_ready = beat_valid ? {beat_last, lane_kept} : {m_axis_tlast, keep};
  assign next_stall = (beat_valid & ~m_axis_tvalid) ? {beat_last, lane_kept} : {m_axis_tlast, keep};

  jsi_late_select #(
    .WIDTH (ROW_ENTRIES + 1)
  ) u_kept_select (
    .select    (m_axis_tready),
    .when_high (next_ready),
    .when_low  (next_stall),
    .chosen    (next_kept)
  );

  always_ff @(posedge clk) begin
    if (core_reset) begin
      keep         <= '0;
      m_axis_tlast <= 1'b0;
    end else begin
      {m_axis_tlast, keep} <= next_kept;
    end
  end

  // Output data
  jsi_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    m_axis_tdata <= beat_data;
  end

endmodule
