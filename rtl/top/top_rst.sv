// Reset synchronizers, one per clock domain

module top_rst (
    input  logic clk_tbu,
    input  logic clk_fab,
    input  logic rst_tbu_n,
    input  logic rst_fab_n,
    output logic rst_tbu_sync_n,
    output logic rst_fab_sync_n
);

    tbu_rst_sync u_tbu_rst_sync (
        .clk       (clk_tbu),
        .rst_in_n  (rst_tbu_n),
        .rst_out_n (rst_tbu_sync_n)
    );

    tbu_rst_sync u_fab_rst_sync (
        .clk       (clk_fab),
        .rst_in_n  (rst_fab_n),
        .rst_out_n (rst_fab_sync_n)
    );

endmodule
