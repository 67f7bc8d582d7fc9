// Three cells, two of them SLVT
module tbu_slice (a, b, y);
 input a;
 input b;
 output y;
 wire n;
 wire m;
 NAND2xp5_ASAP7_75t_SL g0 (.A(a), .B(b), .Y(n));
 INVx1_ASAP7_75t_SL g1 (.A(n), .Y(m));
 BUFx2_ASAP7_75t_R g2 (.A(m), .Y(y));
endmodule
