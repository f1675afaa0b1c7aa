// ------------------------------------------------------------------
// scan_small.v  Small stitched netlist for the scan shift check
// ------------------------------------------------------------------

// Same ports as the jsi top, 16 short chains of kit scan flops. Chains
// 8 to 14 run on a clock gate whose enable is tied low, so they shift
// only through its test enable. Chain 2 holds a hold buffer.

module jsi (clk,
    rst_n,
    pclk,
    presetn,
    s_axis_tdata,
    s_axis_tkeep,
    s_axis_tlast,
    s_axis_tvalid,
    s_axis_tready,
    m_axis_tdata,
    m_axis_tkeep,
    m_axis_tlast,
    m_axis_tvalid,
    m_axis_tready,
    psel,
    penable,
    pwrite,
    paddr,
    pwdata,
    pstrb,
    prdata,
    pready,
    pslverr,
    irq,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input pclk;
 input presetn;
 input [511:0] s_axis_tdata;
 input [63:0] s_axis_tkeep;
 input s_axis_tlast;
 input s_axis_tvalid;
 output s_axis_tready;
 output [511:0] m_axis_tdata;
 output [63:0] m_axis_tkeep;
 output m_axis_tlast;
 output m_axis_tvalid;
 input m_axis_tready;
 input psel;
 input penable;
 input pwrite;
 input [11:0] paddr;
 input [31:0] pwdata;
 input [3:0] pstrb;
 output [31:0] prdata;
 output pready;
 output pslverr;
 output irq;
 input scan_en;
 input test_mode;
 input [15:0] scan_in;
 output [15:0] scan_out;

 wire clknet_0_clk;
 wire gated_clk;
 wire gate_enable;
 wire tie_high;
 wire data_low;
 wire \u_core_reset.first_stage_n ;
 wire \u_lane0.stage_q[0] ;
 wire \u_lane0.stage_q[1] ;
 wire \u_lane1.stage_q[0] ;
 wire \u_lane1.stage_q[1] ;
 wire \u_lane1.stage_q[2] ;
 wire \u_lane2.stage_q[0] ;
 wire \u_lane2.stage_q[1] ;
 wire hold_net_2 ;
 wire \u_lane3.stage_q[0] ;
 wire \u_lane3.stage_q[1] ;
 wire \u_lane3.stage_q[2] ;
 wire \u_lane4.stage_q[0] ;
 wire \u_lane4.stage_q[1] ;
 wire \u_lane5.stage_q[0] ;
 wire \u_lane5.stage_q[1] ;
 wire \u_lane5.stage_q[2] ;
 wire \u_lane6.stage_q[0] ;
 wire \u_lane6.stage_q[1] ;
 wire \u_lane7.stage_q[0] ;
 wire \u_lane7.stage_q[1] ;
 wire \u_lane7.stage_q[2] ;
 wire \u_lane8.stage_q[0] ;
 wire \u_lane8.stage_q[1] ;
 wire \u_lane9.stage_q[0] ;
 wire \u_lane9.stage_q[1] ;
 wire \u_lane9.stage_q[2] ;
 wire \u_lane10.stage_q[0] ;
 wire \u_lane10.stage_q[1] ;
 wire \u_lane11.stage_q[0] ;
 wire \u_lane11.stage_q[1] ;
 wire \u_lane11.stage_q[2] ;
 wire \u_lane12.stage_q[0] ;
 wire \u_lane12.stage_q[1] ;
 wire \u_lane13.stage_q[0] ;
 wire \u_lane13.stage_q[1] ;
 wire \u_lane13.stage_q[2] ;
 wire \u_lane14.stage_q[0] ;
 wire \u_lane14.stage_q[1] ;
 wire \u_status.stage_q[0] ;
 wire \u_status.stage_q[1] ;
 wire \u_status.stage_q[2] ;

 // Clocks, ties and reset
 BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 TIELOx1_ASAP7_75t_R tie_gate (.L(gate_enable));
 TIEHIx1_ASAP7_75t_R tie_reset (.H(tie_high));
 ICGx2_ASAP7_75t_R \u_gate.u_icg  (.CLK(clknet_0_clk),
    .ENA(gate_enable),
    .SE(scan_en),
    .GCLK(gated_clk));
 NAND2xp5_ASAP7_75t_R data_gate (.A(s_axis_tvalid),
    .B(psel),
    .Y(data_low));
 DFFASRHQNx1_ASAP7_75t_R \u_core_reset.first_stage_n$_DFF_PN0_  (.CLK(clknet_0_clk),
    .D(tie_high),
    .QN(\u_core_reset.first_stage_n ),
    .RESETN(tie_high),
    .SETN(rst_n));
 TAPCELL_ASAP7_75t_R TAP_0 ();
 FILLERxp5_ASAP7_75t_R FILLER_0 ();

 // Chains on clk
 SDFHx1_ASAP7_75t_R \u_lane0.stage_q[0]$_DFF_P_  (.CLK(clknet_0_clk),
    .D(data_low),
    .QN(\u_lane0.stage_q[0] ),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R \u_lane0.stage_q[1]$_DFF_P_  (.CLK(clknet_0_clk), .D(data_low), .QN(\u_lane0.stage_q[1] ), .SE(scan_en), .SI(\u_lane0.stage_q[0] ));
 SDFHx2_ASAP7_75t_R \u_lane0.stage_q[2]$_DFF_P_  (.CLK(clknet_0_clk), .D(data_low), .QN(scan_out[0]), .SE(scan_en), .SI(\u_lane0.stage_q[1] ));

 SDFHx1_ASAP7_75t_L \u_lane1.stage_q[0]$_DFF_P_  (.CLK(clknet_0_clk), .D(data_low), .QN(\u_lane1.stage_q[0] ), .SE(scan_en), .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L \u_lane1.stage_q[1]$_DFF_P_  (.CLK(clknet_0_clk), .D(data_low), .QN(\u_lane1.stage_q[1] ), .SE(scan_en), .SI(\u_lane1.stage_q[0] ));
 SDFHx1_ASAP7_75t_L \u_lane1.stage_q[2]$_DFF_P_  (.CLK(clknet_0_clk), .D(data_low), .QN(\u_lane1.stage_q[2] ), .SE(scan_en), .SI(\u_lane1.stage_q[1] ));
 SDFHx1_ASAP7_75t_L \u_lane1.stage_q[3]$_DFF_P_  (.CLK(clknet_0_clk), .D(data_low), .QN(scan_out[1]), .SE(scan_en), .SI(\u_lane1.stage_q[2] ));

 SDFHx1_ASAP7_75t_SL \u_lane2.stage_q[0]$_DFF_P_  (.CLK(clknet_0_clk), .D(data_low), .QN(\u_lane2.stage_q[0] ), .SE(scan_en), .SI(scan_in[2]));
 HB1xp67_ASAP7_75t_R hold2 (.A(\u_lane2.stage_q[0] ),
    .Y(hold_net_2));
 SDFHx1_ASAP7_75t_SL \u_lane2.stage_q[1]$_DFF_P_  (.CLK(clknet_0_clk), .D(data_low), .QN(\u_lane2.stage_q[1] ), .SE(scan_en), .SI(hold_net_2));
 SDFHx1_ASAP7_75t_SL \u_lane2.stage_q[2]$_DFF_P_  (.CLK(clknet_0_clk), .D(data_low), .QN(scan_out[2]), .SE(scan_en), .SI(\u_lane2.stage_q[1] ));

 SDFHx3_ASAP7_75t_R \u_lane3.stage_q[0]$_DFF_P_  (.CLK(clknet_0_clk), .D(data_low), .QN(\u_lane3.stage_q[0] ), .SE(scan_en), .SI(scan_in[3]));
 SDFHx3_ASAP7_75t_R \u_lane3.stage_q[1]$_DFF_P_  (.CLK(clknet_0_clk), .D(data_low), .QN(\u_lane3.stage_q[1] ), .SE(scan_en), .SI(\u_lane3.stage_q[0] ));
 SDFHx3_ASAP7_75t_R \u_lane3.stage_q[2]$_DFF_P_  (.CLK(clknet_0_clk), .D(data_low), .QN(\u_lane3.stage_q[2] ), .SE(scan_en), .SI(\u_lane3.stage_q[1] ));
 SDFHx3_ASAP7_75t_R \u_lane3.stage_q[3]$_DFF_P_  (.CLK(clknet_0_clk), .D(data_low), .QN(scan_out[3]), .SE(scan_en), .SI(\u_lane3.stage_q[2] ));

 SDFHx4_ASAP7_75t_R \u_lane4.stage_q[0]$_DFF_P_  (.CLK(clknet_0_clk), .D(data_low), .QN(\u_lane4.stage_q[0] ), .SE(scan_en), .SI(scan_in[4]));
 SDFHx4_ASAP7_75t_R \u_lane4.stage_q[1]$_DFF_P_  (.CLK(clknet_0_clk), .D(data_low), .QN(\u_lane4.stage_q[1] ), .SE(scan_en), .SI(\u_lane4.stage_q[0] ));
 SDFHx4_ASAP7_75t_R \u_lane4.stage_q[2]$_DFF_P_  (.CLK(clknet_0_clk), .D(data_low), .QN(scan_out[4]), .SE(scan_en), .SI(\u_lane4.stage_q[1] ));

 SDFHx1_ASAP7_75t_R \u_lane5.stage_q[0]$_DFF_P_  (.CLK(clknet_0_clk), .D(data_low), .QN(\u_lane5.stage_q[0] ), .SE(scan_en), .SI(scan_in[5]));
 SDFHx1_ASAP7_75t_R \u_lane5.stage_q[1]$_DFF_P_  (.CLK(clknet_0_clk), .D(data_low), .QN(\u_lane5.stage_q[1] ), .SE(scan_en), .SI(\u_lane5.stage_q[0] ));
 SDFHx1_ASAP7_75t_R \u_lane5.stage_q[2]$_DFF_P_  (.CLK(clknet_0_clk),
    .D(data_low),
    .QN(\u_lane5.stage_q[2] ),
    .SE(scan_en),
    .SI(\u_lane5.stage_q[1] ));
 SDFHx1_ASAP7_75t_R \u_lane5.stage_q[3]$_DFF_P_  (.CLK(clknet_0_clk), .D(data_low), .QN(scan_out[5]), .SE(scan_en), .SI(\u_lane5.stage_q[2] ));

 SDFHx1_ASAP7_75t_R \u_lane6.stage_q[0]$_DFF_P_  (.CLK(clknet_0_clk), .D(data_low), .QN(\u_lane6.stage_q[0] ), .SE(scan_en), .SI(scan_in[6]));
 SDFHx1_ASAP7_75t_R \u_lane6.stage_q[1]$_DFF_P_  (.CLK(clknet_0_clk), .D(data_low), .QN(\u_lane6.stage_q[1] ), .SE(scan_en), .SI(\u_lane6.stage_q[0] ));
 SDFHx1_ASAP7_75t_R \u_lane6.stage_q[2]$_DFF_P_  (.CLK(clknet_0_clk), .D(data_low), .QN(scan_out[6]), .SE(scan_en), .SI(\u_lane6.stage_q[1] ));

 SDFHx1_ASAP7_75t_R \u_lane7.stage_q[0]$_DFF_P_  (.CLK(clknet_0_clk), .D(data_low), .QN(\u_lane7.stage_q[0] ), .SE(scan_en), .SI(scan_in[7]));
 SDFHx1_ASAP7_75t_R \u_lane7.stage_q[1]$_DFF_P_  (.CLK(clknet_0_clk), .D(data_low), .QN(\u_lane7.stage_q[1] ), .SE(scan_en), .SI(\u_lane7.stage_q[0] ));
 SDFHx1_ASAP7_75t_R \u_lane7.stage_q[2]$_DFF_P_  (.CLK(clknet_0_clk), .D(data_low), .QN(\u_lane7.stage_q[2] ), .SE(scan_en), .SI(\u_lane7.stage_q[1] ));
 SDFHx1_ASAP7_75t_R \u_lane7.stage_q[3]$_DFF_P_  (.CLK(clknet_0_clk), .D(data_low), .QN(scan_out[7]), .SE(scan_en), .SI(\u_lane7.stage_q[2] ));

 // Chains on the gated clock
 SDFHx1_ASAP7_75t_R \u_lane8.stage_q[0]$_DFF_P_  (.CLK(gated_clk), .D(data_low), .QN(\u_lane8.stage_q[0] ), .SE(scan_en), .SI(scan_in[8]));
 SDFHx1_ASAP7_75t_R \u_lane8.stage_q[1]$_DFF_P_  (.CLK(gated_clk), .D(data_low), .QN(\u_lane8.stage_q[1] ), .SE(scan_en), .SI(\u_lane8.stage_q[0] ));
 SDFHx1_ASAP7_75t_R \u_lane8.stage_q[2]$_DFF_P_  (.CLK(gated_clk), .D(data_low), .QN(scan_out[8]), .SE(scan_en), .SI(\u_lane8.stage_q[1] ));

 SDFHx1_ASAP7_75t_R \u_lane9.stage_q[0]$_DFF_P_  (.CLK(gated_clk), .D(data_low), .QN(\u_lane9.stage_q[0] ), .SE(scan_en), .SI(scan_in[9]));
 SDFHx1_ASAP7_75t_R \u_lane9.stage_q[1]$_DFF_P_  (.CLK(gated_clk), .D(data_low), .QN(\u_lane9.stage_q[1] ), .SE(scan_en), .SI(\u_lane9.stage_q[0] ));
 SDFHx1_ASAP7_75t_R \u_lane9.stage_q[2]$_DFF_P_  (.CLK(gated_clk), .D(data_low), .QN(\u_lane9.stage_q[2] ), .SE(scan_en), .SI(\u_lane9.stage_q[1] ));
 SDFHx1_ASAP7_75t_R \u_lane9.stage_q[3]$_DFF_P_  (.CLK(gated_clk), .D(data_low), .QN(scan_out[9]), .SE(scan_en), .SI(\u_lane9.stage_q[2] ));

 SDFHx1_ASAP7_75t_R \u_lane10.stage_q[0]$_DFF_P_  (.CLK(gated_clk), .D(data_low), .QN(\u_lane10.stage_q[0] ), .SE(scan_en), .SI(scan_in[10]));
 SDFHx1_ASAP7_75t_R \u_lane10.stage_q[1]$_DFF_P_  (.CLK(gated_clk), .D(data_low), .QN(\u_lane10.stage_q[1] ), .SE(scan_en), .SI(\u_lane10.stage_q[0] ));
 SDFHx1_ASAP7_75t_R \u_lane10.stage_q[2]$_DFF_P_  (.CLK(gated_clk), .D(data_low), .QN(scan_out[10]), .SE(scan_en), .SI(\u_lane10.stage_q[1] ));

 SDFHx1_ASAP7_75t_R \u_lane11.stage_q[0]$_DFF_P_  (.CLK(gated_clk), .D(data_low), .QN(\u_lane11.stage_q[0] ), .SE(scan_en), .SI(scan_in[11]));
 SDFHx1_ASAP7_75t_R \u_lane11.stage_q[1]$_DFF_P_  (.CLK(gated_clk), .D(data_low), .QN(\u_lane11.stage_q[1] ), .SE(scan_en), .SI(\u_lane11.stage_q[0] ));
 SDFHx1_ASAP7_75t_R \u_lane11.stage_q[2]$_DFF_P_  (.CLK(gated_clk), .D(data_low), .QN(\u_lane11.stage_q[2] ), .SE(scan_en), .SI(\u_lane11.stage_q[1] ));
 SDFHx1_ASAP7_75t_R \u_lane11.stage_q[3]$_DFF_P_  (.CLK(gated_clk), .D(data_low), .QN(scan_out[11]), .SE(scan_en), .SI(\u_lane11.stage_q[2] ));

 SDFHx1_ASAP7_75t_R \u_lane12.stage_q[0]$_DFF_P_  (.CLK(gated_clk), .D(data_low), .QN(\u_lane12.stage_q[0] ), .SE(scan_en), .SI(scan_in[12]));
 SDFHx1_ASAP7_75t_R \u_lane12.stage_q[1]$_DFF_P_  (.CLK(gated_clk), .D(data_low), .QN(\u_lane12.stage_q[1] ), .SE(scan_en), .SI(\u_lane12.stage_q[0] ));
 SDFHx1_ASAP7_75t_R \u_lane12.stage_q[2]$_DFF_P_  (.CLK(gated_clk), .D(data_low), .QN(scan_out[12]), .SE(scan_en), .SI(\u_lane12.stage_q[1] ));

 SDFHx1_ASAP7_75t_R \u_lane13.stage_q[0]$_DFF_P_  (.CLK(gated_clk), .D(data_low), .QN(\u_lane13.stage_q[0] ), .SE(scan_en), .SI(scan_in[13]));
 SDFHx1_ASAP7_75t_R \u_lane13.stage_q[1]$_DFF_P_  (.CLK(gated_clk), .D(data_low), .QN(\u_lane13.stage_q[1] ), .SE(scan_en), .SI(\u_lane13.stage_q[0] ));
 SDFHx1_ASAP7_75t_R \u_lane13.stage_q[2]$_DFF_P_  (.CLK(gated_clk), .D(data_low), .QN(\u_lane13.stage_q[2] ), .SE(scan_en), .SI(\u_lane13.stage_q[1] ));
 SDFHx1_ASAP7_75t_R \u_lane13.stage_q[3]$_DFF_P_  (.CLK(gated_clk), .D(data_low), .QN(scan_out[13]), .SE(scan_en), .SI(\u_lane13.stage_q[2] ));

 SDFHx1_ASAP7_75t_R \u_lane14.stage_q[0]$_DFF_P_  (.CLK(gated_clk), .D(data_low), .QN(\u_lane14.stage_q[0] ), .SE(scan_en), .SI(scan_in[14]));
 SDFHx1_ASAP7_75t_R \u_lane14.stage_q[1]$_DFF_P_  (.CLK(gated_clk), .D(data_low), .QN(\u_lane14.stage_q[1] ), .SE(scan_en), .SI(\u_lane14.stage_q[0] ));
 SDFHx1_ASAP7_75t_R \u_lane14.stage_q[2]$_DFF_P_  (.CLK(gated_clk), .D(data_low), .QN(scan_out[14]), .SE(scan_en), .SI(\u_lane14.stage_q[1] ));

 // Chain on pclk
 SDFHx1_ASAP7_75t_R \u_status.stage_q[0]$_DFF_P_  (.CLK(pclk), .D(data_low), .QN(\u_status.stage_q[0] ), .SE(scan_en), .SI(scan_in[15]));
 SDFHx1_ASAP7_75t_R \u_status.stage_q[1]$_DFF_P_  (.CLK(pclk), .D(data_low), .QN(\u_status.stage_q[1] ), .SE(scan_en), .SI(\u_status.stage_q[0] ));
 SDFHx1_ASAP7_75t_R \u_status.stage_q[2]$_DFF_P_  (.CLK(pclk), .D(data_low), .QN(\u_status.stage_q[2] ), .SE(scan_en), .SI(\u_status.stage_q[1] ));
 SDFHx1_ASAP7_75t_R \u_status.stage_q[3]$_DFF_P_  (.CLK(pclk), .D(data_low), .QN(scan_out[15]), .SE(scan_en), .SI(\u_status.stage_q[2] ));
endmodule
