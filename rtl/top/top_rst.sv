// Reset synchronizers, and a register stage of the clk_tbu reset for each slice

module top_rst (
    input  logic       clk_tbu,
    input  logic       clk_fab,
    input  logic       rst_tbu_n,
    input  logic       rst_fab_n,
    output logic       rst_tbu_sync_n,
    output logic       rst_fab_sync_n,
    output logic [3:0] rst_slice_n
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

    // Each stage is placed beside its slice, since the slice gates m_req_ready
    // with it without a register. The slices leave reset a cycle after the
    // top's own registers, and top_regs waits for them.
    tbu_rst_stage u_slice0_rst (
        .clk       (clk_tbu),
        .rst_in_n  (rst_tbu_sync_n),
        .rst_out_n (rst_slice_n[0])
    );

    tbu_rst_stage u_slice1_rst (
        .clk       (clk_tbu),
        .rst_in_n  (rst_tbu_sync_n),
        .rst_out_n (rst_slice_n[1])
    );

    tbu_rst_stage u_slice2_rst (
        .clk       (clk_tbu),
        .rst_in_n  (rst_tbu_sync_n),
        .rst_out_n (rst_slice_n[2])
    );

    tbu_rst_stage u_slice3_rst (
        .clk       (clk_tbu),
        .rst_in_n  (rst_tbu_sync_n),
        .rst_out_n (rst_slice_n[3])
    );

endmodule
