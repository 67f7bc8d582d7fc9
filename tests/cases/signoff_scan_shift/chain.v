// Two-chain block whose second chain runs through a clock gate with its scan enable tied low
module tbu_slice (clk_tbu, scan_en, scan_in, scan_out, d);
 input clk_tbu;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;
 input d;
 wire a;
 wire b;
 wire c;
 wire e;
 wire low;
 wire gated;
 SDFHx1_ASAP7_75t_R f0 (.CLK(clk_tbu), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(a));
 SDFHx1_ASAP7_75t_R f1 (.CLK(clk_tbu), .D(d), .SE(scan_en), .SI(a), .QN(b));
 TIELOx1_ASAP7_75t_R tie (.L(low));
 ICGx2_ASAP7_75t_R gate (.CLK(clk_tbu), .ENA(low), .SE(low), .GCLK(gated));
 SDFHx1_ASAP7_75t_R f2 (.CLK(clk_tbu), .D(d), .SE(scan_en), .SI(scan_in[1]), .QN(c));
 SDFHx1_ASAP7_75t_R f3 (.CLK(gated), .D(d), .SE(scan_en), .SI(c), .QN(e));
 INVx1_ASAP7_75t_R inv (.A(e), .Y(scan_out[1]));
 BUFx2_ASAP7_75t_R buf0 (.A(b), .Y(scan_out[0]));
endmodule
