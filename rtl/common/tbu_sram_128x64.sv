// Single-port 128x64 SRAM for the prefetch tracker

module tbu_sram_128x64 (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        ce,
    input  logic        we,
    input  logic [6:0]  addr,
    input  logic [63:0] wdata,
    output logic [63:0] rdata
);

    // Clock only in access cycles
    // The macro's clock pin draws the same energy on every edge, enabled or
    // not, so the clock is gated with the enable.
    logic macro_clk;

    tbu_clock_gate u_gate (
        .clk       (clk),
        .enable    (ce),
        .scan_en   (scan_en),
        .gated_clk (macro_clk)
    );

    fakeram7_128x64 u_macro (
        .clk     (macro_clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule
