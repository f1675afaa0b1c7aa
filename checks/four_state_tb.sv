// ------------------------------------------------------------------
// four_state_tb.sv  Control outputs known after reset
// ------------------------------------------------------------------

`timescale 1ns/1ps

module four_state_tb;

  localparam real CLK_HALF_NS  = 0.4545;
  localparam real PCLK_HALF_NS = 5.0;

  // Checking starts at edge 5 of each clock, counted from time 0 with
  // both resets low, because irq may take until pclk edge 5 to clear.
  localparam int RESET_PCLK_CYCLES = 30;
  localparam int IDLE_PCLK_CYCLES  = 20;
  localparam int TAIL_PCLK_CYCLES  = 20;
  localparam int FIRST_CHECKED     = 5;
  localparam int TAPE_TIMEOUT      = 400;
  localparam int APB_TIMEOUT       = 10;

  // {"a":[1,2]} in one last beat, six operators
  localparam logic [87:0] DOCUMENT       = 88'h7d_5d_32_2c_31_5b_3a_22_61_22_7b;
  localparam logic [63:0] DOCUMENT_KEEP  = 64'h0000_0000_0000_07ff;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;

  logic [511:0] s_axis_tdata = '0;
  logic [63:0]  s_axis_tkeep = '0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;

  logic [511:0] m_axis_tdata;
  logic [63:0]  m_axis_tkeep;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b1;

  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [11:0]  paddr = '0;
  logic [31:0]  pwdata = '0;
  logic [3:0]   pstrb = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         irq;

  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  jsi dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr),
    .pwdata        (pwdata),
    .pstrb         (pstrb),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .irq           (irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------

  always #(CLK_HALF_NS) clk = ~clk;
  always #(PCLK_HALF_NS) pclk = ~pclk;

  // ------------------------------------------------------------------
  // Samples
  // ------------------------------------------------------------------

  // Outputs are sampled and inputs driven on the falling edge. On the
  // rising edge the sample would race the cell primitives.
  int clk_edges = 0;
  int pclk_edges = 0;
  int samples = 0;
  int unknown_s_axis_tready = 0;
  int unknown_m_axis_tvalid = 0;
  int unknown_m_axis_tlast = 0;
  int unknown_m_axis_tkeep = 0;
  int unknown_pready = 0;
  int unknown_pslverr = 0;
  int unknown_irq = 0;

  always @(posedge clk) clk_edges = clk_edges + 1;
  always @(posedge pclk) pclk_edges = pclk_edges + 1;

  always @(negedge clk) begin
    if (clk_edges >= FIRST_CHECKED) begin
      samples = samples + 1;
      if ($isunknown(s_axis_tready)) begin
        if (unknown_s_axis_tready == 0) $display("UNKNOWN s_axis_tready=%b at %0t ps", s_axis_tready, $time);
        unknown_s_axis_tready = unknown_s_axis_tready + 1;
      end
      if ($isunknown(m_axis_tvalid)) begin
        if (unknown_m_axis_tvalid == 0) $display("UNKNOWN m_axis_tvalid=%b at %0t ps", m_axis_tvalid, $time);
        unknown_m_axis_tvalid = unknown_m_axis_tvalid + 1;
      end
      if ($isunknown(m_axis_tlast)) begin
        if (unknown_m_axis_tlast == 0) $display("UNKNOWN m_axis_tlast=%b at %0t ps", m_axis_tlast, $time);
        unknown_m_axis_tlast = unknown_m_axis_tlast + 1;
      end
      if ($isunknown(m_axis_tkeep)) begin
        if (unknown_m_axis_tkeep == 0) $display("UNKNOWN m_axis_tkeep=%h at %0t ps", m_axis_tkeep, $time);
        unknown_m_axis_tkeep = unknown_m_axis_tkeep + 1;
      end
    end
  end

  always @(negedge pclk) begin
    if (pclk_edges >= FIRST_CHECKED) begin
      samples = samples + 1;
      if ($isunknown(pready)) begin
        if (unknown_pready == 0) $display("UNKNOWN pready=%b at %0t ps", pready, $time);
        unknown_pready = unknown_pready + 1;
      end
      if ($isunknown(pslverr)) begin
        if (unknown_pslverr == 0) $display("UNKNOWN pslverr=%b at %0t ps", pslverr, $time);
        unknown_pslverr = unknown_pslverr + 1;
      end
      if ($isunknown(irq)) begin
        if (unknown_irq == 0) $display("UNKNOWN irq=%b at %0t ps", irq, $time);
        unknown_irq = unknown_irq + 1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Tape monitor
  // ------------------------------------------------------------------

  int          tape_beats = 0;
  logic        tape_done = 1'b0;
  logic [63:0] tape_keep = '0;
  logic [31:0] tape_lane0 = '0;

  always @(negedge clk) begin
    if (m_axis_tvalid === 1'b1 && !tape_done) begin
      tape_beats = tape_beats + 1;
      if (m_axis_tlast === 1'b1) begin
        tape_done = 1'b1;
        tape_keep = m_axis_tkeep;
        tape_lane0 = m_axis_tdata[31:0];
      end
    end
  end

  // ------------------------------------------------------------------
  // Traffic
  // ------------------------------------------------------------------

  task automatic send_document();
    do @(negedge clk); while (s_axis_tready !== 1'b1);
    s_axis_tdata[87:0] = DOCUMENT;
    s_axis_tkeep = DOCUMENT_KEEP;
    s_axis_tlast = 1'b1;
    s_axis_tvalid = 1'b1;
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tkeep = '0;
    s_axis_tdata = '0;
    for (int cycle = 0; cycle < TAPE_TIMEOUT && !tape_done; cycle++) @(negedge clk);
  endtask

  logic        apb_done = 1'b0;
  logic [31:0] apb_data = '0;

  // Read of ID (offset 0x000)
  task automatic read_id();
    @(negedge pclk);
    psel = 1'b1;
    paddr = 12'h000;
    pwrite = 1'b0;
    @(negedge pclk);
    penable = 1'b1;
    for (int cycle = 0; cycle < APB_TIMEOUT && !apb_done; cycle++) begin
      @(negedge pclk);
      if (pready === 1'b1) begin
        apb_done = 1'b1;
        apb_data = prdata;
      end
    end
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  // ------------------------------------------------------------------
  // Reset, idle, traffic and summary
  // ------------------------------------------------------------------

  // The reset pins rise away from both clock edges
  initial begin
    repeat (RESET_PCLK_CYCLES) @(posedge pclk);
    #(2.3);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (IDLE_PCLK_CYCLES) @(posedge pclk);

    fork
      send_document();
      read_id();
    join
    repeat (TAIL_PCLK_CYCLES) @(posedge pclk);
    #(1.0);

    $display("OUTPUT s_axis_tready %0d", unknown_s_axis_tready);
    $display("OUTPUT m_axis_tvalid %0d", unknown_m_axis_tvalid);
    $display("OUTPUT m_axis_tlast %0d", unknown_m_axis_tlast);
    $display("OUTPUT m_axis_tkeep %0d", unknown_m_axis_tkeep);
    $display("OUTPUT pready %0d", unknown_pready);
    $display("OUTPUT pslverr %0d", unknown_pslverr);
    $display("OUTPUT irq %0d", unknown_irq);
    $display("SAMPLES %0d", samples);
    $display("READY %b", s_axis_tready);
    $display("TAPE %0d %b %h %h", tape_beats, tape_done, tape_keep, tape_lane0);
    $display("APB %b %h", apb_done, apb_data);
    $finish;
  end

endmodule
