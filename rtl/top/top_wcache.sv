// Walk cache: 256 direct-mapped entries of 128 bits, split over two SRAMs as in
// a slice bank, with the valid bits in flops. The walk queue picks the slot and
// issues one access per cycle. A lookup result comes back two cycles after its
// access. Invalidation scans read the high half only and clear the valid bit
// of every matching entry.

module top_wcache (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        access_valid,
    input  logic        access_write,
    input  logic        access_scan,
    input  logic [7:0]  access_index,
    input  logic [35:0] access_vpn,
    input  logic [15:0] access_ctx,
    input  logic [2:0]  access_run,
    input  logic [27:0] access_pfn,
    input  logic [7:0]  access_attr,

    input  logic        clear_all,
    input  logic        inv_page,
    input  logic [15:0] inv_ctx,
    input  logic [35:0] inv_vpn,

    output logic        result_hit,
    output logic [2:0]  result_run,
    output logic [27:0] result_pfn,
    output logic [7:0]  result_attr
);

    // Low VPN bits that a run of 2**run pages leaves free
    function automatic logic [3:0] run_mask(input logic [2:0] run);
        run_mask[0] = run != 3'd0;
        run_mask[1] = run[2] | run[1];
        run_mask[2] = run[2] | (run[1] & run[0]);
        run_mask[3] = run[2];
    endfunction

    // Entry halves. The high half holds run, context and the whole VPN (the
    // slot hash can't be undone, so no bits are left out), the low half holds
    // attributes and frame, in the field order of a slice bank.
    logic [63:0] write_hi;
    logic [63:0] write_lo;
    logic [63:0] read_hi;
    logic [63:0] read_lo;

    assign write_hi = {9'b0, access_run, access_ctx, access_vpn};
    assign write_lo = {28'b0, access_attr, access_pfn};

    tbu_sram_256x64 u_sram_hi (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (access_valid),
        .we      (access_write),
        .addr    (access_index),
        .wdata   (write_hi),
        .rdata   (read_hi)
    );

    tbu_sram_256x64 u_sram_lo (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (access_valid & ~access_scan),
        .we      (access_write),
        .addr    (access_index),
        .wdata   (write_lo),
        .rdata   (read_lo)
    );

    // Read stage
    logic [255:0] entry_valid;
    logic         read_lookup;
    logic         read_scan;
    logic [7:0]   read_index;
    logic [35:0]  read_vpn;
    logic [15:0]  read_ctx;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_lookup <= 1'b0;
            read_scan   <= 1'b0;
            read_index  <= '0;
            read_vpn    <= '0;
            read_ctx    <= '0;
        end else begin
            read_lookup <= access_valid & ~access_write & ~access_scan;
            read_scan   <= access_valid & ~access_write & access_scan;
            read_index  <= access_index;
            read_vpn    <= access_vpn;
            read_ctx    <= access_ctx;
        end
    end

    // Compare stage
    logic [35:0] entry_vpn;
    logic [15:0] entry_ctx;
    logic [2:0]  entry_run;
    logic [3:0]  entry_mask;
    logic        lookup_match;
    logic        scan_match;
    logic        read_valid;

    // The valid bit is taken in the compare cycle. A clear since the read then
    // makes the lookup miss, and a write to the slot can't fall in between,
    // because the port did the read in the cycle before.
    assign read_valid = entry_valid[read_index];
    assign entry_vpn = read_hi[35:0];
    assign entry_ctx = read_hi[51:36];
    assign entry_run = read_hi[54:52];
    assign entry_mask = run_mask(entry_run);

    assign lookup_match = read_valid
                        & (entry_ctx == read_ctx)
                        & (entry_vpn[35:4] == read_vpn[35:4])
                        & (((entry_vpn[3:0] ^ read_vpn[3:0]) & ~entry_mask) == 4'b0);

    // Context scans match on the context alone, page scans also on the run.
    // The valid bit is left out on purpose: clearing a slot that is already
    // empty does no harm, and the 256-way valid select is too slow to drive
    // every valid flop in the same cycle.
    assign scan_match = (entry_ctx == inv_ctx)
                      & (~inv_page
                         | ((entry_vpn[35:4] == inv_vpn[35:4])
                            & (((entry_vpn[3:0] ^ inv_vpn[3:0]) & ~entry_mask) == 4'b0)));

    // The clear is registered and applied one cycle after the compare, to keep
    // the SRAM read out of the paths into the 256 valid flops
    logic       clear_pending;
    logic [7:0] clear_index;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            clear_pending <= 1'b0;
            clear_index   <= '0;
        end else begin
            clear_pending <= read_scan & scan_match;
            clear_index   <= read_index;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            result_hit <= 1'b0;
        end else begin
            result_hit <= read_lookup & lookup_match;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            result_run  <= '0;
            result_pfn  <= '0;
            result_attr <= '0;
        end else if (read_lookup) begin
            result_run  <= entry_run;
            result_pfn  <= read_lo[27:0];
            result_attr <= read_lo[35:28];
        end
    end

    // Valid bits. A clear wins over a write to the same slot in the same cycle.
    logic set_valid;

    assign set_valid = access_valid & access_write;

    always_ff @(posedge clk) begin
        for (int slot = 0; slot < 256; slot++) begin
            if (!rst_n || clear_all) begin
                entry_valid[slot] <= 1'b0;
            end else if (clear_pending && clear_index == 8'(slot)) begin
                entry_valid[slot] <= 1'b0;
            end else if (set_valid && access_index == 8'(slot)) begin
                entry_valid[slot] <= 1'b1;
            end
        end
    end

    logic unused_read;

    assign unused_read = ^{read_hi[63:55], read_lo[63:36]};

endmodule
