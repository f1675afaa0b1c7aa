// ------------------------------------------------------------------
// scan_shift_tb.sv  Shift flush through every scan chain
// ------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int LIMIT  = 16384;

  // Each chain takes its own stretch of one PRBS-23 stream, 65536 bits
  // apart, so that a chain fed from another chain's input can never
  // match its own pattern at any delay that the run can measure.
  localparam int SPACING = 65536;

  // A measured delay counts only when it explains this many output bits
  localparam int WINDOW = 256;

  int unsigned shift_cycles;
  int          expected [CHAINS];

  logic                clk;
  logic                pclk;
  logic [CHAINS-1:0]   scan_in;
  logic [CHAINS-1:0]   scan_out;

  bit                  sent [CHAINS][LIMIT];
  bit                  seen [CHAINS][LIMIT];
  logic [22:0]         generator [CHAINS];

  // ------------------------------------------------------------------
  // Netlist in shift mode
  // ------------------------------------------------------------------

  // Both resets stay released. test_mode bypasses the reset
  // synchronizers, and scan_en selects SI in every scan flop and opens
  // every clock gate.
  jsi dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .pclk           (pclk),
    .presetn        (1'b1),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .s_axis_tdata   ('0),
    .s_axis_tkeep   ('0),
    .s_axis_tlast   (1'b0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (),
    .m_axis_tdata   (),
    .m_axis_tkeep   (),
    .m_axis_tlast   (),
    .m_axis_tvalid  (),
    .m_axis_tready  (1'b0),
    .psel           (1'b0),
    .penable        (1'b0),
    .pwrite         (1'b0),
    .paddr          ('0),
    .pwdata         ('0),
    .pstrb          ('0),
    .prdata         (),
    .pready         (),
    .pslverr        (),
    .irq            ()
  );

  // ------------------------------------------------------------------
  // Shift clocks, 10 ns, in phase
  // ------------------------------------------------------------------

  initial begin
    clk  = 1'b0;
    pclk = 1'b0;
  end

  always #5 clk = ~clk;

  always #5 pclk = ~pclk;

  // ------------------------------------------------------------------
  // Pattern source
  // ------------------------------------------------------------------

  function automatic logic [22:0] prbs_step(input logic [22:0] state);
    return {state[21:0], state[22] ^ state[17]};
  endfunction

  // ------------------------------------------------------------------
  // Comparison
  // ------------------------------------------------------------------

  // Output bits from cycle delay on that differ from the input sent delay
  // cycles earlier, inverted when polarity is set
  function automatic int mismatches(input int chain, input int delay, input bit polarity);
    int count;
    count = 0;
    for (int cycle = delay; cycle < int'(shift_cycles); cycle++) begin
      if (seen[chain][cycle] != (sent[chain][cycle - delay] ^ polarity)) begin
        count++;
      end
    end
    return count;
  endfunction

  // Smallest delay at which the output repeats the chain's own input,
  // inverted or not, up to the end of the run. Used to describe a
  // failing chain.
  task automatic measure(input int chain, output int delay, output bit inverted);
    delay = -1;
    inverted = 1'b0;
    for (int candidate = 0; candidate + WINDOW <= int'(shift_cycles); candidate++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit matched;
        matched = 1'b1;
        for (int cycle = candidate; cycle < int'(shift_cycles); cycle++) begin
          if (seen[chain][cycle] != (sent[chain][cycle - candidate] ^ polarity[0])) begin
            matched = 1'b0;
            break;
          end
        end
        if (matched) begin
          delay = candidate;
          inverted = polarity[0];
          return;
        end
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Shift and check
  // ------------------------------------------------------------------

  initial begin
    int failures;
    int longest;
    int length;
    string name;

    if (!$value$plusargs("shift_cycles=%d", shift_cycles)) begin
      $display("scan shift: ERROR no +shift_cycles");
      $fatal(1);
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, length)) begin
        $display("scan shift: ERROR no +length%0d", chain);
        $fatal(1);
      end
      expected[chain] = length;
      if (expected[chain] > longest) begin
        longest = expected[chain];
      end
    end
    if (shift_cycles > LIMIT || int'(shift_cycles) < longest + WINDOW) begin
      $display("scan shift: ERROR shift_cycles=%0d is outside %0d..%0d",
               shift_cycles, longest + WINDOW, LIMIT);
      $fatal(1);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      generator[chain] = 23'h1;
      for (int step = 0; step < chain * SPACING; step++) begin
        generator[chain] = prbs_step(generator[chain]);
      end
    end

    // Inputs change and outputs are sampled on the falling edge, halfway
    // between the rising edges that both clocks share.
    scan_in = '0;
    for (int cycle = 0; cycle < int'(shift_cycles); cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        sent[chain][cycle] = generator[chain][22];
        scan_in[chain] = generator[chain][22];
        generator[chain] = prbs_step(generator[chain]);
      end
    end

    // Every flop inverts, so an odd chain returns the pattern inverted
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      int delay;
      bit inverted;
      wrong = mismatches(chain, expected[chain], expected[chain][0]);
      measure(chain, delay, inverted);
      $display("chain %0d expected %0d measured %0d inverted %0d mismatches %0d of %0d",
               chain, expected[chain], delay, inverted, wrong,
               int'(shift_cycles) - expected[chain]);
      if (wrong != 0) begin
        failures++;
      end
    end

    if (failures != 0) begin
      $display("scan shift: FAIL, %0d of %0d chains", failures, CHAINS);
      $fatal(1);
    end
    $display("scan shift: PASS, %0d cycles", shift_cycles);
    $finish;
  end

endmodule
