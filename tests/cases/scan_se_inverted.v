// scan_gated with the test enable of gate_1 behind one clock inverter only,
// so that the gate is shut in shift
module scan_small (clk,
    scan_en,
    data_in,
    data_out,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input [1:0] data_in;
 output data_out;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire clk_a;
 wire clk_b;
 wire clk_g0;
 wire clk_g1;
 wire scan_en_n;
 wire scan_en_b;
 wire _00_;
 wire _01_;
 wire _02_;
 wire _03_;
 wire _04_;
 wire [3:0] \chain1.q ;
 wire [2:0] \chain0.q ;

 TAPCELL_ASAP7_75t_R PHY_TAP_0 ();
 ICGx1_ASAP7_75t_R gate_0 (.CLK(clk_a),
    .ENA(data_in[0]),
    .SE(scan_en),
    .GCLK(clk_g0));
 CKINVDCx5p33_ASAP7_75t_R scan_en_inverter_0 (.A(scan_en),
    .Y(scan_en_n));
 INVx2_ASAP7_75t_R scan_en_inverter_1 (.A(scan_en_n),
    .Y(scan_en_b));
 ICGx2_ASAP7_75t_R gate_1 (.CLK(clk),
    .ENA(data_in[1]),
    .SE(scan_en_n),
    .GCLK(clk_g1));
 BUFx2_ASAP7_75t_R clock_buffer_a (.A(clk),
    .Y(clk_a));
 BUFx3_ASAP7_75t_L clock_buffer_b (.A(clk_a),
    .Y(clk_b));
 SDFHx1_ASAP7_75t_R \chain0.flop[0]  (.CLK(clk_b),
    .D(data_in[0]),
    .QN(\chain0.q [0]),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_SL \chain0.flop[1]  (.CLK(clk_g0),
    .D(_00_),
    .QN(\chain0.q [1]),
    .SE(scan_en),
    .SI(\chain0.q [0]));
 SDFHx2_ASAP7_75t_R \chain0.flop[2]  (.CLK(clk_g0),
    .D(_01_),
    .QN(\chain0.q [2]),
    .SE(scan_en),
    .SI(\chain0.q [1]));
 BUFx2_ASAP7_75t_R scan_out_buffer_0 (.A(\chain0.q [2]),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R \chain1.flop[0]  (.CLK(clk),
    .D(data_in[1]),
    .QN(\chain1.q [0]),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L \chain1.flop[1]  (.CLK(clk_b),
    .D(_02_),
    .QN(\chain1.q [1]),
    .SE(scan_en),
    .SI(\chain1.q [0]));
 INVx1_ASAP7_75t_R _10_ (.A(\chain1.q [1]),
    .Y(_03_));
 SDFHx1_ASAP7_75t_R \chain1.flop[2]  (.CLK(clk_a),
    .D(_04_),
    .QN(\chain1.q [2]),
    .SE(scan_en),
    .SI(_03_));
 SDFHx1_ASAP7_75t_R \chain1.flop[3]  (.CLK(clk_g1),
    .D(\chain0.q [2]),
    .QN(\chain1.q [3]),
    .SE(scan_en),
    .SI(\chain1.q [2]));
 BUFx2_ASAP7_75t_R scan_out_buffer_1 (.A(\chain1.q [3]),
    .Y(scan_out[1]));
 NAND2xp5_ASAP7_75t_R _11_ (.A(\chain0.q [0]),
    .B(\chain1.q [0]),
    .Y(_00_));
 XOR2xp5_ASAP7_75t_SL _12_ (.A(\chain0.q [1]),
    .B(data_in[1]),
    .Y(_01_));
 AO21x1_ASAP7_75t_R _13_ (.A1(_03_),
    .A2(data_in[0]),
    .B(\chain0.q [2]),
    .Y(_02_));
 INVx1_ASAP7_75t_R _14_ (.A(\chain1.q [1]),
    .Y(_04_));
 INVx1_ASAP7_75t_R _15_ (.A(\chain1.q [3]),
    .Y(data_out));
endmodule
