// Bank arbiter. Each bank takes one access per cycle: demand lookup first
// (its page slot and its run slot, always in two different banks),
// then any fill, scan or prefetch that has waited 16 cycles (fill, scan,
// prefetch among those), then walk fill, invalidation read, and prefetch
// lookup or run fill. Writes share one data register, so at most one is
// granted per cycle. An aged access asks the request port for a one-cycle
// bubble, which leaves every bank free of demand when it reaches E2.

module slice_arb (
    input  logic             clk,
    input  logic             rst_n,

    input  logic             demand_valid,
    input  logic [1:0]       demand_bank,
    input  logic [7:0]       demand_set,
    input  logic [1:0]       demand_run_bank,
    input  logic [7:0]       demand_run_set,

    input  logic             fill_valid,
    input  logic [1:0]       fill_bank,
    input  logic [7:0]       fill_set,
    input  logic [33:0]      fill_tag,
    input  logic [1:0]       fill_low,
    input  logic             fill_copy,
    input  logic [15:0]      fill_ctx,
    input  logic [2:0]       fill_run,
    input  logic [27:0]      fill_pfn,
    input  logic [7:0]       fill_attr,
    output logic             fill_grant,

    input  logic [3:0]       scan_request,
    input  logic [3:0][7:0]  scan_set,
    output logic [3:0]       scan_grant,

    input  logic             prefetch_valid,
    input  logic             prefetch_write,
    input  logic [1:0]       prefetch_bank,
    input  logic [7:0]       prefetch_set,
    input  logic [33:0]      prefetch_tag,
    input  logic [1:0]       prefetch_low,
    input  logic [15:0]      prefetch_ctx,
    input  logic [2:0]       prefetch_run,
    input  logic [27:0]      prefetch_pfn,
    input  logic [7:0]       prefetch_attr,
    output logic             prefetch_grant,

    input  logic             inv_start,

    output logic [3:0]       access_valid,
    output logic [3:0][1:0]  access_kind,
    output logic [3:0]       access_run,
    output logic [3:0][7:0]  access_set,

    output logic [33:0]      write_tag,
    output logic [1:0]       write_low,
    output logic             write_copy,
    output logic [15:0]      write_ctx,
    output logic [2:0]       write_run,
    output logic [27:0]      write_pfn,
    output logic [7:0]       write_attr,

    output logic             bubble_request
);

    localparam logic [1:0] KIND_DEMAND   = 2'd0;
    localparam logic [1:0] KIND_PREFETCH = 2'd1;
    localparam logic [1:0] KIND_INV      = 2'd2;
    localparam logic [1:0] KIND_WRITE    = 2'd3;

    // Waiting time of every access that can lose to demand. A counter stops
    // at 16, so its top bit alone says that the access has aged.
    logic [4:0]       fill_age;
    logic [4:0]       prefetch_age;
    logic [3:0][4:0]  scan_age;
    logic             fill_aged;
    logic             prefetch_aged;
    logic [3:0]       scan_aged;

    assign fill_aged = fill_age[4];
    assign prefetch_aged = prefetch_age[4];

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            scan_aged[b] = scan_age[b][4];
        end
    end

    // Requests per bank
    logic [3:0] demand_want;
    logic [3:0] fill_want;
    logic [3:0] aged_scan_want;

    // The start cycle of an invalidation grants no write, because the clear
    // it applies at the end of that cycle must not be followed by an old fill
    always_comb begin
        for (int b = 0; b < 4; b++) begin
            demand_want[b] = demand_valid & ((demand_bank == 2'(b)) | (demand_run_bank == 2'(b)));
            fill_want[b] = fill_valid & ~inv_start & (fill_bank == 2'(b));
            aged_scan_want[b] = scan_request[b] & scan_aged[b];
        end
    end

    // Choice below demand. An aged access owns the bubble that it asked for,
    // so a fill or scan that has not aged must leave it alone, and a fill
    // that has not aged also leaves the write register to an aged run fill.
    // The choice is made from registers alone and demand masks it last,
    // because demand is known late in the cycle. A run fill therefore waits
    // for a fill that is held off by demand in another bank.
    logic prefetch_claim;
    logic fill_yields;
    logic fill_first;
    logic prefetch_clear;
    logic prefetch_first;

    assign prefetch_claim = prefetch_aged & prefetch_valid & ~(prefetch_write & inv_start) & ~aged_scan_want[prefetch_bank];
    assign fill_yields = aged_scan_want[fill_bank] | (prefetch_claim & (prefetch_write | (prefetch_bank == fill_bank)));
    assign fill_first = fill_valid & ~inv_start & (fill_aged | ~fill_yields);

    always_comb begin
        if (prefetch_aged) begin
            prefetch_clear = ~(fill_want[prefetch_bank] & fill_aged) & ~aged_scan_want[prefetch_bank];
        end else begin
            prefetch_clear = ~fill_want[prefetch_bank] & ~scan_request[prefetch_bank];
        end
    end

    assign prefetch_first = prefetch_valid & prefetch_clear & ~(prefetch_write & (inv_start | fill_first));

    // Grants
    logic [3:0] fill_pick;
    logic [3:0] prefetch_pick;

    assign fill_grant = fill_first & ~demand_want[fill_bank];
    assign prefetch_grant = prefetch_first & ~demand_want[prefetch_bank];

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            fill_pick[b] = fill_first & (fill_bank == 2'(b));
            prefetch_pick[b] = prefetch_first & (prefetch_bank == 2'(b));
            scan_grant[b] = scan_request[b] & ~demand_want[b] & ~fill_pick[b] & ~prefetch_pick[b];
            access_valid[b] = demand_want[b] | fill_pick[b] | prefetch_pick[b] | scan_request[b];
            access_run[b] = demand_run_bank == 2'(b);
            if (demand_want[b]) begin
                access_kind[b] = KIND_DEMAND;
                access_set[b] = (demand_run_bank == 2'(b)) ? demand_run_set : demand_set;
            end else if (fill_pick[b]) begin
                access_kind[b] = KIND_WRITE;
                access_set[b] = fill_set;
            end else if (prefetch_pick[b]) begin
                access_kind[b] = prefetch_write ? KIND_WRITE : KIND_PREFETCH;
                access_set[b] = prefetch_set;
            end else begin
                access_kind[b] = KIND_INV;
                access_set[b] = scan_set[b];
            end
        end
    end

    // Shared write data, registered at E2. It is loaded for a fill that
    // demand holds off too, which is harmless because no write follows it.
    always_ff @(posedge clk) begin
        if (fill_first) begin
            write_tag <= fill_tag;
            write_low <= fill_low;
            write_copy <= fill_copy;
            write_ctx <= fill_ctx;
            write_run <= fill_run;
            write_pfn <= fill_pfn;
            write_attr <= fill_attr;
        end else if (prefetch_first & prefetch_write) begin
            write_tag <= prefetch_tag;
            write_low <= prefetch_low;
            write_copy <= 1'b0;
            write_ctx <= prefetch_ctx;
            write_run <= prefetch_run;
            write_pfn <= prefetch_pfn;
            write_attr <= prefetch_attr;
        end
    end

    // Age counters
    logic aged;
    logic [2:0] bubble_hold;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fill_age <= 5'd0;
            prefetch_age <= 5'd0;
            scan_age <= '0;
        end else begin
            if (!fill_valid || fill_grant) begin
                fill_age <= 5'd0;
            end else if (fill_age != 5'd16) begin
                fill_age <= fill_age + 5'd1;
            end
            if (!prefetch_valid || prefetch_grant) begin
                prefetch_age <= 5'd0;
            end else if (prefetch_age != 5'd16) begin
                prefetch_age <= prefetch_age + 5'd1;
            end
            for (int b = 0; b < 4; b++) begin
                if (!scan_request[b] || scan_grant[b]) begin
                    scan_age[b] <= 5'd0;
                end else if (scan_age[b] != 5'd16) begin
                    scan_age[b] <= scan_age[b] + 5'd1;
                end
            end
        end
    end

    assign aged = (fill_valid & fill_aged) | (prefetch_valid & prefetch_aged) | |(scan_request & scan_aged);

    // One bubble at a time: it takes four cycles from the request to E2
    assign bubble_request = aged & (bubble_hold == 3'd0);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bubble_hold <= 3'd0;
        end else if (bubble_request) begin
            bubble_hold <= 3'd4;
        end else if (bubble_hold != 3'd0) begin
            bubble_hold <= bubble_hold - 3'd1;
        end
    end

endmodule
