// Main-TLB set of a page in a context

module slice_set_hash (
    input  logic [35:2] vpn,
    input  logic [15:0] ctx,
    output logic [7:0]  set
);

    assign set = vpn[9:2] ^ vpn[17:10] ^ vpn[25:18] ^ vpn[33:26] ^ {6'd0, vpn[35:34]} ^ ctx[7:0] ^ ctx[15:8];

endmodule
