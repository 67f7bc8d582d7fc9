// Whether the open invalidation can cover a page of a context

module slice_inv_match (
    input  logic        open,
    input  logic [1:0]  op,
    input  logic [15:0] inv_ctx,
    input  logic [35:4] inv_vpn,
    input  logic [35:4] vpn,
    input  logic [15:0] ctx,
    output logic        covered
);

    logic ctx_equal;
    logic region_equal;

    assign ctx_equal = ctx == inv_ctx;

    // A run never leaves its aligned 64 KB region, so the region is enough
    assign region_equal = vpn == inv_vpn;

    always_comb begin
        case (op)
            2'd1:    covered = open & ctx_equal;
            2'd2:    covered = open & ctx_equal & region_equal;
            default: covered = open;
        endcase
    end

endmodule
