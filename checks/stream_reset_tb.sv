// ------------------------------------------------------------------
// stream_reset_tb.sv  Stream ports at short rst_n pulses
// ------------------------------------------------------------------

`timescale 1ns/1ps

module stream_reset_tb;

  localparam real CLK_HALF_NS  = 0.4545;
  localparam real PCLK_HALF_NS = 5.0;
  localparam int  PULSES       = 8;
  localparam int  READY_WAIT   = 40;

  // Every word is a whole document, [1,1,1,1,1] and spaces, so each word
  // gives a tape beat and a word after a reset starts a new document
  localparam string DOCUMENT = "[1,1,1,1,1]";

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;

  logic [511:0] s_axis_tdata;
  logic         s_axis_tready;
  logic [511:0] m_axis_tdata;
  logic [63:0]  m_axis_tkeep;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         irq;
  logic [15:0]  scan_out;

  int           edges_since_fall = -1;
  int           failures = 0;
  int           words = 0;
  int           beats = 0;

  always #(CLK_HALF_NS) clk = !clk;
  always #(PCLK_HALF_NS) pclk = !pclk;

  jsi dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  ({64{1'b1}}),
    .s_axis_tlast  (1'b1),
    .s_axis_tvalid (1'b1),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .psel          (1'b0),
    .penable       (1'b0),
    .pwrite        (1'b0),
    .paddr         (12'h000),
    .pwdata        (32'h0),
    .pstrb         (4'h0),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .irq           (irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'h0),
    .scan_out      (scan_out)
  );

  always @(posedge clk) begin
    words += int'(s_axis_tready);
    beats += int'(m_axis_tvalid);
  end

  // Edge 1 is the first clk edge after rst_n falls. A word may still be
  // taken there, and none from edge 2 on.
  always @(posedge clk) begin
    if (edges_since_fall >= 0) begin
      edges_since_fall <= edges_since_fall + 1;
      if (edges_since_fall + 1 == 2 && s_axis_tready) begin
        $display("STREAM RESET FAIL: s_axis_tready high at clk edge 2 after rst_n fell (%0t)", $time);
        failures++;
      end
      if (edges_since_fall + 1 == 2 && m_axis_tvalid) begin
        $display("STREAM RESET FAIL: m_axis_tvalid high at clk edge 2 after rst_n fell (%0t)", $time);
        failures++;
      end
    end
  end

  task automatic wait_ready();
    for (int i = 0; i < READY_WAIT; i++) begin
      @(posedge clk);
      if (s_axis_tready) return;
    end
    $display("STREAM RESET FAIL: s_axis_tready low %0d clk cycles after the reset (%0t)", READY_WAIT, $time);
    failures++;
  endtask

  initial begin
    for (int i = 0; i < 64; i++) begin
      s_axis_tdata[8*i +: 8] = (i < DOCUMENT.len()) ? DOCUMENT[i] : 8'h20;
    end
    repeat (4) @(posedge pclk);
    rst_n   = 1'b1;
    presetn = 1'b1;
    wait_ready();

    // Pulses of 100 ps at phases from 10% to 80% of the clk period
    for (int pulse = 0; pulse < PULSES; pulse++) begin
      repeat (40) @(posedge clk);
      #(0.0909 * (pulse + 1));
      rst_n = 1'b0;
      edges_since_fall = 0;
      #0.1;
      rst_n = 1'b1;
      repeat (3) @(posedge clk);
      edges_since_fall = -1;
      wait_ready();
    end

    // Without traffic on both streams the pulses prove nothing
    if (words == 0 || beats == 0) begin
      $display("STREAM RESET FAIL: %0d words and %0d tape beats transferred", words, beats);
      failures++;
    end

    if (failures == 0) begin
      $display("STREAM RESET PASS: %0d pulses, %0d words, %0d tape beats", PULSES, words, beats);
    end else begin
      $display("STREAM RESET FAIL: %0d failures in %0d pulses", failures, PULSES);
    end
    $finish;
  end

  initial begin
    #20000;
    $display("STREAM RESET FAIL: watchdog");
    $finish;
  end

endmodule
