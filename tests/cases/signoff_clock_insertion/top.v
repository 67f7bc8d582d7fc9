module colfax_tbu (clk_tbu, clk_fab, in, out);
 input clk_tbu;
 input clk_fab;
 input in;
 output out;
 wire a;
 wire b;
 wire c;
 wire d;
 DFFHQNx1_ASAP7_75t_R r_in (.CLK(clk_tbu), .D(in), .QN(a));
 tbu_slice u_slice0 (.clk_tbu(clk_tbu), .d(a), .q(b));
 tbu_slice u_slice1 (.clk_tbu(clk_tbu), .d(b), .q(c));
 DFFHQNx1_ASAP7_75t_R r_out (.CLK(clk_tbu), .D(c), .QN(d));
 BUFx2_ASAP7_75t_R o (.A(d), .Y(out));
endmodule
