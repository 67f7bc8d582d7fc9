// One main-TLB bank still on the withdrawn 256x128
module tbu_slice (clk_tbu, addr, rd_out);
 input clk_tbu;
 input [7:0] addr;
 output [127:0] rd_out;
 fakeram_256x128 u_bank (.clk(clk_tbu), .addr_in(addr), .rd_out(rd_out));
endmodule
