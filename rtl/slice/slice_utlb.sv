// Micro-TLB of eight single-page entries, fully associative and tagged with
// the context. Refills come from demand hits in the banks. A refill for a
// page that is already present rewrites its own way, so that a lookup never
// matches two ways; otherwise it takes a free way or the pseudo-LRU victim.

module slice_utlb (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        lookup_valid,
    input  logic [35:0] lookup_vpn,
    input  logic [15:0] lookup_ctx,
    output logic        hit,
    output logic [27:0] hit_pfn,
    output logic [7:0]  hit_attr,

    input  logic        refill_valid,
    input  logic [35:0] refill_vpn,
    input  logic [15:0] refill_ctx,
    input  logic [27:0] refill_pfn,
    input  logic [7:0]  refill_attr,

    input  logic        inv_start,
    input  logic [1:0]  inv_op,
    input  logic [15:0] inv_ctx,
    input  logic [35:4] inv_region
);

    logic [7:0]        entry_valid;
    logic [7:0][35:0]  entry_vpn;
    logic [7:0][15:0]  entry_ctx;
    logic [7:0][27:0]  entry_pfn;
    logic [7:0][7:0]   entry_attr;
    logic [6:0]        lru;

    // Lookup
    logic [7:0]  lookup_match;
    logic [27:0] match_pfn;
    logic [7:0]  match_attr;
    logic [2:0]  match_way;

    always_comb begin
        match_pfn = 28'd0;
        match_attr = 8'd0;
        match_way = 3'd0;
        for (int w = 0; w < 8; w++) begin
            lookup_match[w] = entry_valid[w] & (entry_vpn[w] == lookup_vpn) & (entry_ctx[w] == lookup_ctx);
            match_pfn = match_pfn | (entry_pfn[w] & {28{lookup_match[w]}});
            match_attr = match_attr | (entry_attr[w] & {8{lookup_match[w]}});
            match_way = match_way | (3'(w) & {3{lookup_match[w]}});
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            hit <= 1'b0;
        end else begin
            hit <= lookup_valid & (|lookup_match);
        end
    end

    always_ff @(posedge clk) begin
        hit_pfn <= match_pfn;
        hit_attr <= match_attr;
    end

    // Refill way
    logic [7:0] refill_match;
    logic       refill_present;
    logic [2:0] present_way;
    logic       free_found;
    logic [2:0] free_way;
    logic [2:0] victim_way;
    logic [2:0] refill_way;

    always_comb begin
        present_way = 3'd0;
        free_found = 1'b0;
        free_way = 3'd0;
        for (int w = 0; w < 8; w++) begin
            refill_match[w] = entry_valid[w] & (entry_vpn[w] == refill_vpn) & (entry_ctx[w] == refill_ctx);
            present_way = present_way | (3'(w) & {3{refill_match[w]}});
        end
        for (int w = 7; w >= 0; w--) begin
            if (!entry_valid[w]) begin
                free_found = 1'b1;
                free_way = 3'(w);
            end
        end
    end

    assign refill_present = |refill_match;

    // Tree pseudo-LRU: each node points at the half that holds the victim
    assign victim_way[2] = lru[0];
    assign victim_way[1] = victim_way[2] ? lru[2] : lru[1];
    assign victim_way[0] = lru[3 + {1'b0, victim_way[2:1]}];

    always_comb begin
        if (refill_present) begin
            refill_way = present_way;
        end else if (free_found) begin
            refill_way = free_way;
        end else begin
            refill_way = victim_way;
        end
    end

    logic       touch_valid;
    logic [2:0] touch_way;

    assign touch_valid = refill_valid | (lookup_valid & (|lookup_match));
    assign touch_way = refill_valid ? refill_way : match_way;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lru <= 7'd0;
        end else if (touch_valid) begin
            lru[0] <= ~touch_way[2];
            lru[1 + {2'd0, touch_way[2]}] <= ~touch_way[1];
            lru[3 + {1'b0, touch_way[2:1]}] <= ~touch_way[0];
        end
    end

    // Invalidation
    logic [7:0] inv_covered;

    always_comb begin
        for (int w = 0; w < 8; w++) begin
            case (inv_op)
                2'd1:    inv_covered[w] = entry_ctx[w] == inv_ctx;
                2'd2:    inv_covered[w] = (entry_ctx[w] == inv_ctx) & (entry_vpn[w][35:4] == inv_region);
                default: inv_covered[w] = 1'b1;
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            entry_valid <= 8'd0;
        end else begin
            for (int w = 0; w < 8; w++) begin
                if (inv_start && inv_covered[w]) begin
                    entry_valid[w] <= 1'b0;
                end else if (refill_valid && refill_way == 3'(w)) begin
                    entry_valid[w] <= 1'b1;
                end
            end
        end
    end

    // Entry data, clock-gated per way
    for (genvar w = 0; w < 8; w++) begin : g_way
        logic way_write;
        logic way_clk;

        assign way_write = refill_valid & (refill_way == 3'(w));

        tbu_clock_gate u_gate (
            .clk       (clk),
            .enable    (way_write),
            .scan_en   (scan_en),
            .gated_clk (way_clk)
        );

        logic [35:0] way_vpn;
        logic [15:0] way_ctx;
        logic [27:0] way_pfn;
        logic [7:0]  way_attr;

        always_ff @(posedge way_clk) begin
            way_vpn <= refill_vpn;
            way_ctx <= refill_ctx;
            way_pfn <= refill_pfn;
            way_attr <= refill_attr;
        end

        assign entry_vpn[w] = way_vpn;
        assign entry_ctx[w] = way_ctx;
        assign entry_pfn[w] = way_pfn;
        assign entry_attr[w] = way_attr;
    end

endmodule
